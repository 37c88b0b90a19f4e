# ---------------------------------------------------------------------------
# patch.tcl : releases 1.2 and 1.3 patch on release 1.1's final top, by rewiring spare cells
# ---------------------------------------------------------------------------
# No instance is added, removed, resized or moved: spare cells take new inputs in place of their tie,
# their open outputs drive new nets, and load pins move from one net to another. dont_touch is cleared
# only on the spares used. Every net whose pins changed loses its wires, for the ECO route to route
# again (eco/route.tcl). The change of release 1.2 (specification, section on the release 1.2 change):
#   - counter clear: each of the four image counters has its reset pins, one in each bit's next-state
#     logic, moved to a net of its own that is the core reset and not the counter's clear,
#     OAI22(n_stream_write, n_offset, reset, reset) and two INVx2 of 16 loads each;
#   - ID 0x43544202: read data bit 0 loses the ID term (AND4 with NOT(read of address 0)) and bit 1
#     gains it (OR4 with NOR2(n_read, read_not_id)).
# The change of release 1.3 (specification, sections 7 and 15): the AHB bridge holds an address
# phase only when it was taken at the edge that ends the hclk reset, early = early_first AND hrst_n
# in place of early_first OR early_second. NOR2(NOT early_first, NOT hrst_n) and an INVx2 of it take
# over the nets early and NOT early from the two gates that read both flops.
# The decode nets come from eco/netlist_read.py (build/ctb_top_eco/decode_nets.tcl).
set ::clock_tree_built 1
source flow/open.tcl
set out build/ctb_top_eco
file mkdir $out/reports
open_design build/ctb_top/final.odb 0
source $out/decode_nets.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set log [open $out/reports/patch.txt w]

proc say {text} {
  puts $::log $text
  puts $text
}
proc esc {name} {
  string map {[ \\[ ] \\]} $name
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc um {dbu_value} {
  format %.1f [expr {double($dbu_value) / $::dbu}]
}
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}
proc find_net {name} {
  set net [$::block findNet [esc $name]]
  if {$net eq "NULL"} {
    error "patch: net $name not found"
  }
  return $net
}

# ===========================================================================
# Queries
# ===========================================================================
# A domain's reset: the output of the test-mode mux of its reset synchroniser, the one logic cell
# that the reset port reaches through its port buffers
proc domain_reset_net {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] != 1} {
    error "patch: $port reaches [llength $cells] logic cells, expected the reset mux alone"
  }
  set output ""
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return $output
}

# The net at the top of a chain of buffers
proc buffer_root {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Flops by register name: the instance name up to the '$' that synthesis appends, without escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    dict lappend registers [lindex [split $name \$] 0] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "patch: register $name is not one flop"
  }
  return [lindex [dict get $::registers $name] 0]
}

# The 32 flops of one counter
proc counter_flops {counter stream} {
  set flops {}
  for {set bit [expr {$stream * 32}]} {$bit < $stream * 32 + 32} {incr bit} {
    lappend flops [register "u_frame_arbiter.$counter\[$bit\]"]
  }
  return $flops
}

# Input pins in the counter's next-state logic that the core reset drives through buffers
proc reset_pins {flops reset} {
  set pins {}
  set seen [dict create]
  set todo {}
  foreach flop $flops {
    lappend todo [[$flop findITerm D] getNet]
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set source [driver $net]
    if {$source eq ""} continue
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {[buffer_root $input] eq $reset} {
        lappend pins $iterm
      } else {
        lappend todo $input
      }
    }
  }
  return $pins
}

# Each reset pin must feed only its own counter: its cell's output reaches no other flop
proc check_reset_pins {pins flops counter} {
  foreach iterm $pins {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set todo [list [$out getNet]]
      while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set li [$load getInst]
          if {[[$li getMaster] isSequential]} {
            if {[lsearch -exact $flops $li] < 0} {
              error "patch: reset pin [pin_name $iterm] of $counter also reaches [$li getName]"
            }
          } else {
            foreach o [$li getITerms] {
              if {[$o isOutputSignal]} {
                lappend todo [$o getNet]
              }
            }
          }
        }
      }
    }
  }
}

# ===========================================================================
# Spares
# ===========================================================================
# The nearest spare of a kind whose inputs are all still on its group's tie
set used_spares {}
proc take_spare {kind point {from "its loads"}} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]]} continue
    if {[lsearch -exact $::used_spares $inst] >= 0} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match "spare_*_tie_lo" [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no free spare of kind $kind"
  }
  lappend ::used_spares $best
  $best setDoNotTouch 0
  say "spare  [$best getName] [[$best getMaster] getName] at ([um [lindex [centre $best] 0]], [um [lindex [centre $best] 1]]) um, [um $best_distance] um from $from"
  return $best
}

# A spare input lifted from its tie onto a net
proc lift {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  touch $tie
  $iterm disconnect
  $iterm connect $net
  touch $net
  say "tie    [pin_name $iterm]: [$tie getName] -> [$net getName]"
}

# A spare output onto a new net
proc drive {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  touch $net
  say "output [$inst getName]/$pin -> $name"
  return $net
}

# A load pin moved from its net to another
proc move {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  say "move   [pin_name $iterm]: [$old getName] -> [$net getName]"
}

# The decode net of a function that stands nearest a point
proc nearest_net {names point} {
  lassign $point x y
  set best ""
  foreach name $names {
    set net [find_net $name]
    lassign [centre [[driver $net] getInst]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc mean_point {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Two halves of a set of pins, cut at the median along the wider spread
proc halves {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >= ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [centre [$iterm getInst]] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  list [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] \
       [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
}

# ===========================================================================
# 1. Counter clears
# ===========================================================================
set reset [domain_reset_net rst_core_n]
say "core reset net [$reset getName], driven by [[[driver $reset] getInst] getName]"

foreach {counter offset} {images_sent n_offset_sent images_aborted n_offset_aborted} {
  foreach stream {0 1} {
    set tag "${counter}_$stream"
    set flops [counter_flops $counter $stream]
    set pins [reset_pins $flops $reset]
    if {[llength $pins] != 32} {
      error "patch: $tag has [llength $pins] reset pins, expected one for each of its 32 bits"
    }
    check_reset_pins $pins $flops $tag
    set point [mean_point $pins]
    set nets {}
    foreach iterm $pins {
      dict incr nets [[$iterm getNet] getName]
    }
    say "counter $tag: 32 reset pins on [dict size $nets] reset buffer nets ($nets), centre ([um [lindex $point 0]], [um [lindex $point 1]]) um"

    # OAI22 = NOT((n_stream_write OR n_offset) AND reset): the counter's reset and clear, low
    set gate [take_spare oai22 $point]
    set gate_point [centre $gate]
    lift $gate A1 [nearest_net $decode(n_stream_write_$stream) $gate_point]
    lift $gate A2 [nearest_net $decode($offset) $gate_point]
    set reset_copy [[lindex $pins 0] getNet]
    lift $gate B1 $reset_copy
    lift $gate B2 $reset_copy
    set low [drive $gate Y eco_${tag}_clear_or_reset]

    # Two inverters of 16 loads each give the counter's own reset, high while it may count
    set half_index 0
    foreach half [halves $pins] {
      set inverter [take_spare inv [mean_point $half]]
      lift $inverter A $low
      set high [drive $inverter Y eco_${tag}_reset_n_$half_index]
      foreach iterm $half {
        move $iterm $high
      }
      incr half_index
    }
  }
}

# ===========================================================================
# 2. ID 0x43544201 -> 0x43544202: read data bits 0 and 1
# ===========================================================================
proc read_data_flop {bit} {
  register "u_regs.xfer_rdata\[$bit\]"
}

# Bit 0: D AND NOT(read of address 0); NOT(read of address 0) = n_read OR read_not_id
set flop [read_data_flop 0]
set d_pin [$flop findITerm D]
set d_old [$d_pin getNet]
set point [centre $flop]
set either [take_spare or4 $point]
lift $either A [nearest_net $decode(n_read) $point]
lift $either B [nearest_net $decode(read_not_id) $point]
set not_id_read [drive $either Y eco_rdata_not_id_read]
set gate [take_spare and4 $point]
lift $gate A $d_old
lift $gate B $d_old
lift $gate C $not_id_read
lift $gate D $not_id_read
set d_new [drive $gate Y eco_rdata_0_d]
move $d_pin $d_new

# Bit 1: D OR (read of address 0); read of address 0 = NOR2(n_read, read_not_id)
set flop [read_data_flop 1]
set d_pin [$flop findITerm D]
set d_old [$d_pin getNet]
set point [centre $flop]
set gate [take_spare nor2 $point]
lift $gate A [nearest_net $decode(n_read) $point]
lift $gate B [nearest_net $decode(read_not_id) $point]
set id_read [drive $gate Y eco_rdata_id_read]
set either [take_spare or4 $point]
lift $either A $d_old
lift $either B $id_read
set d_new [drive $either Y eco_rdata_1_d]
move $d_pin $d_new

# ===========================================================================
# 3. Bridge: early = early_first AND hrst_n
# ===========================================================================
# The two gates' outputs are left open. early_second stays in place with no function: its next state
# moves to the nearest spare group's tie-low net, so that it holds 0 from its first clock edge, in reset
# as after it, and its old next-state gate, whose only load it was, is left open and its net removed.
# Its output then reaches only the two open gates and, in shift, the next flop of its scan chain.
# The gates whose inputs are the inverted outputs of both early flops, through buffers
proc reads_both {first second} {
  set gates {}
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [is_buffer $inst]} continue
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [buffer_root [$other getNet]] eq $second} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# An output pin's net handed from its cell to a spare's output
proc redrive {net inst pin} {
  set old [driver $net]
  touch $net
  $old disconnect
  [$inst findITerm $pin] connect $net
  say "drive  [$net getName]: [pin_name $old] -> [$inst getName]/$pin, [pin_name $old] left open"
}

set bridge_reset [domain_reset_net hresetn]
say "bridge reset net [$bridge_reset getName], driven by [[[driver $bridge_reset] getInst] getName]"
set first_flop  [register u_ahb_bridge.early_first]
set second_flop [register u_ahb_bridge.early_second]
set n_first  [[$first_flop findITerm QN] getNet]
set n_second [[$second_flop findITerm QN] getNet]

# NOT hrst_n: the inverter of the bridge reset that feeds early_first's next state
set n_reset ""
set d_cell [[driver [[$first_flop findITerm D] getNet]] getInst]
foreach iterm [$d_cell getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [driver [$iterm getNet]]
  if {$source eq ""} continue
  set inst [$source getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [buffer_root [[$inst findITerm A] getNet]] eq $bridge_reset} {
    set n_reset [$iterm getNet]
  }
}
if {$n_reset eq ""} {
  error "patch: no inverter of [$bridge_reset getName] feeds early_first's next state ([$d_cell getName])"
}
say "bridge: NOT early_first [$n_first getName], NOT early_second [$n_second getName], NOT hrst_n [$n_reset getName]"

# early = NAND2(NOT early_first, NOT early_second), NOT early = AND2(NOT early_first, NOT early_second)
set early_gate ""
set n_early_gate ""
foreach inst [reads_both $n_first $n_second] {
  set master [[$inst getMaster] getName]
  if {[string match NAND2* $master]} {
    if {$early_gate ne ""} { error "patch: two NAND2 read both early flops" }
    set early_gate $inst
  } elseif {[string match AND2* $master]} {
    if {$n_early_gate ne ""} { error "patch: two AND2 read both early flops" }
    set n_early_gate $inst
  } else {
    error "patch: [$inst getName] ($master) reads both early flops"
  }
}
if {$early_gate eq "" || $n_early_gate eq ""} {
  error "patch: the NAND2 and AND2 that read both early flops are not found"
}
set early   [[$early_gate findITerm Y] getNet]
set n_early [[$n_early_gate findITerm Y] getNet]
say "bridge: early [$early getName] from [$early_gate getName], NOT early [$n_early getName] from [$n_early_gate getName]"

set loads {}
foreach iterm [concat [$early getITerms] [$n_early getITerms]] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set point [mean_point $loads]
set gate [take_spare nor2 $point]
lift $gate A $n_first
lift $gate B $n_reset
redrive $early $gate Y
set inverter [take_spare inv [centre $gate] "the NOR2"]
lift $inverter A $early
redrive $n_early $inverter Y

# The tie-low net of the spare group whose tie cell stands nearest a point
proc nearest_tie {point} {
  lassign $point x y
  set best ""
  foreach net [$::block getNets] {
    if {![string match "spare_*_tie_lo" [$net getName]]} continue
    lassign [centre [[driver $net] getInst]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no spare tie-low net"
  }
  say "tie    [$best getName] [um $best_distance] um from [join [lmap v $point {um $v}] {, }] um"
  return $best
}
set second_d [$second_flop findITerm D]
set old_d [$second_d getNet]
set old_source [driver $old_d]
set old_loads [lmap iterm [$old_d getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $old_loads] != 1} {
  error "patch: early_second's next state [$old_d getName] has [llength $old_loads] loads, expected the flop alone"
}
set tie [nearest_tie [centre $second_flop]]
$second_d disconnect
$second_d connect $tie
touch $tie
say "move   [pin_name $second_d]: [$old_d getName] -> [$tie getName]"
$old_source disconnect
if {[$old_d getWire] ne "NULL"} {
  odb::dbWire_destroy [$old_d getWire]
}
say "remove [$old_d getName]: [pin_name $old_source] left open"
odb::dbNet_destroy $old_d

# ===========================================================================
# Wires of the changed nets, and the record
# ===========================================================================
set names [lsort [dict keys $changed_nets]]
set file [open $out/changed_nets.txt w]
foreach name $names {
  set net [dict get $changed_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
set kinds [dict create]
set groups [dict create]
foreach inst $used_spares {
  regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> group kind
  dict incr kinds $kind
  dict incr groups $group
}
say "patch: [llength $used_spares] spares used ([dict keys $groups] groups; by kind: $kinds), [llength $names] nets changed, 0 instances added, removed, resized or moved"
# Database state that a DEF does not carry, for eco/final.tcl: placement status other than PLACED
# (a DEF gives LOCKED back as FIRM) and dont_touch, as the patch leaves them
set file [open $out/odb_state.tcl w]
puts $file "# Written by eco/patch.tcl from the patched database; read by eco/final.tcl"
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED" || [$inst isDoNotTouch]} {
    puts $file [list inst_state [$inst getName] $status [$inst isDoNotTouch]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file [list net_state [$net getName] 1]
  }
}
close $file
close $log
write_db $out/patch.odb
write_def $out/patch.def
