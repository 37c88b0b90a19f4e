# ---------------------------------------------------------------------------
# cts_top.tcl : top clock trees, lane trunk and macro clock pins
# ---------------------------------------------------------------------------
source flow/open.tcl
open_design $out/place.odb

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set block [ord::get_db_block]

# ===========================================================================
# Macro clock pins
# ===========================================================================
# The tree builder puts macros and clock gates on one macro tree and delays the register tree to
# the lanes' insertion delay behind it. The macro tree spans the clock gates, so the lanes' pins
# came 300 ps after the port and the registers 660 ps. The SRAM and lane clock pins leave the net
# for the build. The SRAMs join the tree after it, and the lanes get a trunk of their own.
set held {}
set lane_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    if {[$master getName] eq "ctb_lane"} {
      lappend lane_pins $iterm [[$iterm getNet] getName]
    } else {
      lappend held $iterm [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $held] / 2}] SRAM and [expr {[llength $lane_pins] / 2}] lane clock pins held off the tree"

# ===========================================================================
# Trees
# ===========================================================================
# Clock net of each clock gate before the tree, so that an SRAM is fed only from its own net
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_nets [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}

clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) \
  -sink_clustering_enable -repair_clock_nets

# The builder hangs up to 23 leaf buffers on one net of the register tree's last level, where the
# extracted top read a 64 ps slew and those registers came 45 ps after the mean. Such nets get a
# stronger driver.
set strong_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers > $cts(strong_driver_fanout)} {
    $inst swapMaster [[ord::get_db] findMaster $cts(strong_driver)]
    incr strong_count
  }
}
puts "cts: $strong_count tree buffers driving more than $cts(strong_driver_fanout) buffers changed to $cts(strong_driver)"

# Leaves: tree buffers that clock registers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst $net
        break
      }
    }
  }
}

# Each SRAM gets a clock buffer of its own beside its pin, fed from the net that clocks the nearest
# clock gate. The registers that write and read an SRAM sit behind the frame builder's gates, so the
# SRAM is clocked about a gate and a buffer level ahead of them, which covers most of the 50 ps of
# hold that its inputs need. Fed from the nearest register leaf, across the frame builder, it was
# clocked 50 ps after the registers, and its data inputs took most of the hold buffers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst [[$inst findITerm CLK] getNet]
}
set memories {}
foreach {iterm net_name} $held {
  dict lappend memories [[$iterm getInst] getName] $iterm $net_name
}
dict for {name pins} $memories {
  lassign $pins first net_name
  lassign [$first getAvgXY] found pin_x pin_y
  set feed ""
  set best_distance 1e12
  foreach {gate net} $gates {
    if {[dict get $gate_nets [$gate getName]] ne $net_name} continue
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed $net
      set best_distance $distance
    }
  }
  if {$feed eq ""} {
    error "cts: no clock gate to feed $name"
  }
  set loads {}
  foreach {iterm net_name} $pins {
    $iterm connect $feed
    lappend loads [sta::find_pin $name/[[$iterm getMTerm] getName]]
  }
  set index [llength [get_cells -quiet clkbuf_sram_*]]
  insert_buffer -buffer_cell $tech(clock_root) -net [sta::find_net [$feed getName]] -load_pins $loads \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "cts: $name clocked by clkbuf_sram_$index from [$feed getName]"
}

# Registers far from their leaf buffer get a slow edge: 100 um of wire gave 75 ps at TT, against
# the 60 ps allowed. They get a buffer of their own beside them, fed like the leaf from the net
# above it, so that their arrival stays with the leaf's.
set reach [expr {$cts(leaf_reach_um) * $dbu}]
set far_count 0
foreach {leaf net} $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach sink [$net getITerms] {
    if {![string match SDFH* [[[$sink getInst] getMaster] getName]]} continue
    lassign [[$sink getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y) > $reach} {
      lappend far $sink
    }
  }
  if {![llength $far]} continue
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $far {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    $sink connect $feed
    lappend loads [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  }
  set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
  insert_buffer -buffer_cell [lindex $tech(clock_buffers) 0] -net [sta::find_net [$feed getName]] \
    -load_pins $loads -location $location -buffer_name clkbuf_far_$far_count -net_name clknet_far_$far_count
  puts "cts: [llength $far] registers of [$net getName] clocked by clkbuf_far_$far_count"
  incr far_count
}

# ===========================================================================
# Lane clock trunk
# ===========================================================================
# The trunk starts at a buffer beside the clock port, since the port's own driver is weak. It feeds
# one buffer midway between the lane pairs, which feeds one buffer between the pins of each pair,
# west to east, so that every lane pin sees the same wire.
set lane_sinks {}
foreach {iterm net_name} $lane_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend lane_sinks [list $pin_x $pin_y $iterm]
}
set clock_net [$block findNet [lindex $lane_pins 1]]
set lane_sinks [lsort -integer -index 0 $lane_sinks]
set pair_nets {}
set pair_x 0.0
set pair_y 0.0
foreach {west east} $lane_sinks {
  set index [llength $pair_nets]
  set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set y [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech(clock_root)] clkbuf_lane_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_lane_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [lindex $west 2] connect $net
  [lindex $east 2] connect $net
  lappend pair_nets $buffer
  set pair_x [expr {$pair_x + $x / ([llength $lane_sinks] / 2.0)}]
  set pair_y [expr {$pair_y + $y / ([llength $lane_sinks] / 2.0)}]
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $tech(clock_root)] clkbuf_lane_trunk]
$trunk setLocation [expr {int($pair_x)}] [expr {int($pair_y)}]
$trunk setPlacementStatus PLACED
set net [odb::dbNet_create $block clknet_lane_trunk]
$net setSigType CLOCK
[$trunk findITerm Y] connect $net
foreach buffer $pair_nets {
  [$buffer findITerm A] connect $net
}
set port [odb::dbInst_create $block [[ord::get_db] findMaster $tech(clock_root)] clkbuf_lane_port]
lassign [[$block findBTerm [$clock_net getName]] getFirstPinLocation] found port_x port_y
$port setLocation $port_x $port_y
$port setPlacementStatus PLACED
set net [odb::dbNet_create $block clknet_lane_port]
$net setSigType CLOCK
[$port findITerm Y] connect $net
[$trunk findITerm A] connect $net
[$port findITerm A] connect $clock_net

# The lanes' own registers are clocked at the pin arrival plus their mean arrival behind the pin,
# which the lane's views give for each corner. Delay buffers go ahead of the trunk, or ahead of the
# trees, until the top's mean register arrival at SS lies within the set tolerance of that time.
foreach corner $flow(corners) {
  source $lane_views/ctb_lane_$corner.clock.tcl
}

# Mean of the early and late rising arrival at a lane's clock pin, as for the registers
proc lane_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ctb_lane"] -filter "lib_pin_name == clk_core"]
set lane_head clkbuf_lane_port
set balance_ps 10
set direction 0
set delay_count 0
while {1} {
  estimate_parasitics -placement
  foreach corner $flow(corners) {
    set lane_pin_arrival 0.0
    foreach pin $lane_clock_pins {
      set lane_pin_arrival [expr {$lane_pin_arrival + [lane_pin_arrival $pin $corner] / [llength $lane_clock_pins]}]
    }
    set corner_offset($corner) [expr {[mean_clock_arrival clk_core $corner] - $lane_pin_arrival \
      - $register_arrival(clk_core,$corner)}]
    puts [format "cts: %s registers at %.1f ps, lane pins at %.1f ps plus %.1f ps, offset %.1f ps" $corner \
      [mean_clock_arrival clk_core $corner] $lane_pin_arrival $register_arrival(clk_core,$corner) $corner_offset($corner)]
  }
  set offset $corner_offset($flow(setup_corner))
  if {abs($offset) < $balance_ps || $offset * $direction < 0} break
  if {$delay_count >= 20} {
    error "cts: lanes and registers still [format %.1f $offset] ps apart after $delay_count delay buffers"
  }
  set direction [expr {$offset > 0 ? 1 : -1}]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {([[$iterm getInst] getName] eq $lane_head) == ($direction > 0)} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tech(clock_buffers) 0]] clkbuf_delay_$delay_count]
  $buffer setLocation $load_x $load_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_delay_$delay_count]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  if {$direction > 0} {
    set lane_head clkbuf_delay_$delay_count
  }
  incr delay_count
}
puts "cts: $delay_count delay buffers [expr {$direction > 0 ? "on the lane trunk" : "ahead of the trees"}]"

source flow/cts_finish.tcl
