# ---------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins, repair at both corners
# ---------------------------------------------------------------------------
source flow/open.tcl
open_design $out/place.odb

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set block [ord::get_db_block]

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# The tree builder gives the SRAMs a macro tree of their own, which clocks them well apart from the
# registers around them. Their clock pins leave the net for the build and join the register tree
# after it. The lane blocks stay on the tree, which balances them by their views' insertion delay.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ctb_lane"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend held $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $held] / 2}] SRAM clock pins held off the tree"

# ===========================================================================
# Trees
# ===========================================================================
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) \
  -sink_clustering_enable -repair_clock_nets

# Net above a tree buffer, followed up to the net that the tree was built from. Clock gates end the
# walk, so an SRAM never joins a gated branch.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Leaves: tree buffers that clock registers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst $net [[tree_root $net] getName]
        break
      }
    }
  }
}

# Each SRAM gets a clock buffer of its own beside its pin, fed from the net above the nearest leaf
# of its own clock. A leaf driven straight across the SRAM's height clocked it 120 ps after the
# registers, with a 320 ps slew.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set memories {}
foreach {iterm net_name} $held {
  dict lappend memories [[$iterm getInst] getName] $iterm $net_name
}
dict for {name pins} $memories {
  lassign $pins first net_name
  lassign [$first getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach {leaf net root} $leaves {
    if {$root ne $net_name} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $net_name for $name"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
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
foreach {leaf net root} $leaves {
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

source flow/cts_finish.tcl
