# ---------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone hand-off SDC of one mode and corner
# ---------------------------------------------------------------------------
source flow/settings.tcl
source build/tech/tech.tcl

set level      ctb_top
set mode       $::env(MODE)
set corner     $::env(CORNER)
set sdc        constraints/$level.$mode.sdc
set handoff    [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set reports    [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/$level/reports"}]
set target     $handoff/$level.$mode.$corner.sdc
set figures    $reports/handoff_sdc.$mode.$corner.txt
set_thread_count 4

# ===========================================================================
# Design at one corner
# ===========================================================================
# One corner a session, as sign-off times it: the register that the port budgets count from is
# picked on this corner's extraction.
set macros {fakeram7_256x256}
set views  [concat $tech(libs,$corner) [lmap macro $macros {set tech(lib,$macro,$corner)}] \
              build/ctb_lane/views/ctb_lane_$corner.lib]
set spef  build/$level/final.$corner.spef
foreach file [concat $views build/$level/final.odb $spef $sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
define_corners $corner
foreach lib $views {
  read_liberty $lib
}
read_db build/$level/final.odb
read_spef $spef

# ===========================================================================
# Recording the SDC
# ===========================================================================
# Every constraint command of the timer is wrapped while the SDC is sourced. A call is kept with its
# arguments as evaluated and the SDC line that made it. A command outside the written list stops the
# run, because the hand-off would silently lack it.
namespace eval handoff {
  variable written {create_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
    set_units}
  variable recorded {}
  variable wrapped  {}
}

proc handoff::record {command arguments} {
  variable written
  variable recorded
  if {$command ni $written} {
    error "$command has no stand-alone form in this script"
  }
  set line ""
  for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::sdc]} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line eq ""} {
    error "$command was called from outside $::sdc"
  }
  lappend recorded [list $line $command $arguments]
}

foreach command [info commands ::*] {
  set name [string range $command 2 end]
  if {![string match ::sta::* [namespace origin $command]]} continue
  if {![regexp {^(create_|set_|unset_|group_path$)} $name]} continue
  rename $command ::handoff::original_$name
  proc $command {args} [format {
    handoff::record %1$s $args
    uplevel 1 [linsert $args 0 ::handoff::original_%1$s]
  } $name]
  lappend handoff::wrapped $name
}

set ::clock_tree_built 1
uplevel #0 [list source $sdc]

foreach name $handoff::wrapped {
  rename ::$name {}
  rename ::handoff::original_$name ::$name
}

# ===========================================================================
# Port budget references
# ===========================================================================
# The SDC gives each port delay as a budget from the clock arrival at a reference register, the one
# nearest the registers' mean arrival. Here that arrival becomes part of the number: late for -max,
# early for -min, added for inputs and subtracted for outputs, exactly as the timer applies it.

# Timer objects travel as handles; a clock argument may be a name or a handle
proc handoff::is_objects {value} {
  if {![llength $value]} {
    return 0
  }
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return 0
    }
  }
  return 1
}

proc handoff::clock_name {value} {
  if {[is_objects $value]} {
    return [get_name $value]
  }
  return $value
}

set references {}
foreach entry $handoff::recorded {
  lassign $entry line command arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} continue
  set pin   [lindex $arguments $at+1]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  if {[llength $pin] != 1 || [lsearch -exact $arguments -clock] < 0} {
    error "$command at line $line: a reference pin needs one pin and a clock"
  }
  set clock [handoff::clock_name $clock]
  if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne [get_full_name $pin]} {
    error "$clock has port delays from two reference pins"
  }
  dict set references $clock [list [get_full_name $pin] [mean_clock_arrival $clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# ===========================================================================
# Writing objects by name
# ===========================================================================
# Whole buses as one pattern, single bits by name
proc handoff::port_query {ports} {
  set names [lsort [lmap port $ports {get_full_name $port}]]
  if {$names eq [lsort [lmap port [all_inputs] {get_full_name $port}]]} {
    return all_inputs
  }
  if {$names eq [lsort [lmap port [all_outputs] {get_full_name $port}]]} {
    return all_outputs
  }
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
      dict incr width $bus
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend patterns $name
    }
  }
  if {[info exists bits]} {
    dict for {bus members} $bits {
      if {[llength $members] == [dict get $width $bus]} {
        lappend patterns "$bus\[*\]"
      } else {
        lappend patterns {*}$members
      }
    }
  }
  return "get_ports {[join [lsort -dictionary $patterns]]}"
}

# Each query is evaluated again and must find exactly the objects that the SDC named
proc handoff::query {objects} {
  set type [sta::object_type [lindex $objects 0]]
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "a list mixes [sta::object_type $object] and $type objects"
    }
    lappend names [get_full_name $object]
  }
  set names [lsort -dictionary -unique $names]
  switch $type {
    Port        { set query [port_query $objects] }
    Clock       { set query "get_clocks {[join $names]}" }
    Pin         { set query "get_pins {[join $names]}" }
    Instance    { set query "get_cells {[join $names]}" }
    Net         { set query "get_nets {[join $names]}" }
    LibertyCell { set query "get_lib_cells {[join [lsort -unique [lmap object $objects {format */%s [get_name $object]}]]]}" }
    default     { error "no query for $type objects" }
  }
  set found [lsort -dictionary -unique [lmap object [uplevel #0 $query] {get_full_name $object}]]
  if {$found ne $names} {
    error "\[$query\] finds [llength $found] objects, the SDC named [llength $names]"
  }
  return "\[$query\]"
}

# Long commands continue on further lines, broken between words
proc handoff::wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 108} {
      lappend lines "$line \\"
      set line "    $word"
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# One command with its arguments written out
proc handoff::command_text {command arguments} {
  set words [list $command]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set value [lindex $arguments $index]
    if {$value eq ""} {
      error "$command has an empty argument, a query that matched nothing"
    } elseif {[is_objects $value]} {
      lappend words [query $value]
    } else {
      lappend words [list $value]
    }
  }
  return [wrap [join $words " "]]
}

# The -max and -min parts of a port delay with a reference pin, each with its budget in a comment
proc handoff::port_delay_texts {command arguments} {
  global references
  foreach flag {-clock_fall -source_latency_included -network_latency_included} {
    if {$flag in $arguments} {
      error "$command $flag with a reference pin has no plain form here"
    }
  }
  set at [lsearch -exact $arguments -reference_pin]
  set arguments [lreplace $arguments $at $at+1]
  set clock [clock_name [lindex $arguments [lsearch -exact $arguments -clock]+1]]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $arguments} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set positions {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set value [lindex $arguments $index]
    if {$value eq "-clock"} {
      incr index
    } elseif {![string match -* $value]} {
      lappend positions $index
    }
  }
  if {[llength $positions] != 2 || ![string is double -strict [lindex $arguments [lindex $positions 0]]]} {
    error "$command: expected a delay and a port list, got $arguments"
  }
  set budget_at [lindex $positions 0]
  set budget    [lindex $arguments $budget_at]
  lassign [dict get $references $clock] pin mean early late
  set texts {}
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value   [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set written [lreplace $arguments $budget_at $budget_at [format %.3f $value]]
    if {[llength $sides] > 1} {
      set written [linsert $written 0 -$side]
    }
    lappend texts [format "# %s budget %s ps, %s arrival %.3f ps" $clock $budget \
                     [expr {$side eq "max" ? "late" : "early"}] $arrival]
    lappend texts [command_text $command $written]
  }
  return $texts
}

# ===========================================================================
# Comments of the SDC
# ===========================================================================
# Comment blocks go with the next recorded command; the file's own banner is replaced by this one
set channel [open $sdc]
set source_lines [split [read $channel] \n]
close $channel

set blocks {}
set block {}
set started 0
set number 0
foreach text $source_lines {
  incr number
  if {[string match "# ====*" $text]} {
    set started 1
  }
  if {$started && [regexp {^\s*#} $text]} {
    if {![llength $block]} {
      set block_start $number
    }
    lappend block [string trimleft $text]
  } elseif {[llength $block]} {
    lappend blocks [list $block_start [expr {$number - 1}] $block]
    set block {}
  }
}

# Source items by line: comment blocks, then commands in the order they were called
set items {}
foreach entry $blocks {
  lassign $entry first last lines
  lappend items [list $first 0 comment $last $lines]
}
set order 0
foreach entry $handoff::recorded {
  lassign $entry line command arguments
  lappend items [list $line [incr order] command $line [list $command $arguments]]
}
set items [lsort -integer -index 1 $items]
set items [lsort -integer -index 0 $items]

# A blank line between items wherever the SDC has one
proc handoff::blank_between {first last} {
  for {set number [expr {$first + 1}]} {$number < $last} {incr number} {
    if {[string trim [lindex $::source_lines $number-1]] eq ""} {
      return 1
    }
  }
  return 0
}

# ===========================================================================
# Stand-alone SDC
# ===========================================================================
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time\s+1(\w+)$} $units -> time_unit] ||
    ![regexp -line {^\s*capacitance\s+1(\w+)$} $units -> capacitance_unit]} {
  error "report_units gave no time or capacitance unit"
}

set mode_names {func "functional mode" shift "scan shift mode"}
set lines {}
lappend lines [string repeat - 75]
lappend lines "$level.$mode.$corner.sdc : hand-off constraints, [dict get $mode_names $mode], $corner corner"
lappend lines [string repeat - 75]
lappend lines "Generated by flow/handoff_sdc.tcl from $sdc on the final database and its"
lappend lines "$corner extraction; regenerate it rather than edit it. Times in $time_unit, capacitances in $capacitance_unit."
lappend lines ""
lappend lines "Port budgets count from the mean clock arrival at the registers, which differs by corner, so each"
lappend lines "corner has its own file. Every port delay below is its budget moved by the clock arrival at the"
lappend lines "register nearest that mean: the late arrival for -max, the early one for -min, added for inputs"
lappend lines "and subtracted for outputs. Arrivals at $corner in $time_unit:"
lappend lines ""
lappend lines [format "%-10s %12s %8s %8s  %s" Clock "Mean arrival" Early Late "Reference register clock pin"]
dict for {clock reference} $references {
  lassign $reference pin mean early late
  lappend lines [format "%-10s %12.3f %8.3f %8.3f  %s" $clock $mean $early $late $pin]
}
set output [lmap text $lines {expr {$text eq "" ? "#" : "# $text"}}]
lappend output "" "set_units -time $time_unit -capacitance $capacitance_unit" ""

# Clocks that the built tree propagates, written after the last clock definition
set propagated [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [get_name $clock] : [continue]}}]
set last_clock 0
foreach entry $handoff::recorded {
  lassign $entry line command
  if {$command in {create_clock create_generated_clock}} {
    set last_clock $line
  }
}

set previous 0
for {set index 0} {$index < [llength $items]} {incr index} {
  lassign [lindex $items $index] first order kind last content
  if {$kind eq "comment"} {
    # Only blocks that a command follows
    if {[lsearch -exact -index 2 [lrange $items $index end] command] < 0} continue
    if {$previous && [handoff::blank_between $previous $first]} {
      lappend output ""
    }
    lappend output {*}$content
  } else {
    lassign $content command arguments
    if {$previous && $previous != $first && [handoff::blank_between $previous $first]} {
      lappend output ""
    }
    if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
      lappend output {*}[handoff::port_delay_texts $command $arguments]
    } else {
      lappend output [handoff::command_text $command $arguments]
    }
    if {$first == $last_clock && [llength $propagated]} {
      lappend output "set_propagated_clock [handoff::query [get_clocks $propagated]]"
      set last_clock 0
    }
  }
  set previous $last
}

file mkdir $handoff
set channel [open $target w]
puts $channel [join $output \n]
close $channel
puts "handoff_sdc: wrote $target"

# ===========================================================================
# Figures of the project SDC at this corner
# ===========================================================================
# The check times the stand-alone SDC and compares these: worst slack, each path group's worst and
# each port's worst, setup and hold
proc value_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

set figure_lines {}
lappend figure_lines [list worst setup [value_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
lappend figure_lines [list worst hold [value_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1]
    set slack [expr {[llength $ends] ? [value_text [get_property [lindex $ends 0] slack]] : "none"}]
    lappend figure_lines [list group_$check $group $slack]
  }
}
# Signal ports only: the database also holds the supply ports, which the netlist has not
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  lappend figure_lines [list port_setup $name [value_text [get_property [dict get $ports $name] slack_max]]]
  lappend figure_lines [list port_hold $name [value_text [get_property [dict get $ports $name] slack_min]]]
}
dict for {clock reference} $references {
  lappend figure_lines [list reference $clock {*}[lmap value $reference {value_text $value}]]
}

file mkdir $reports
set channel [open $figures w]
puts $channel [join $figure_lines \n]
close $channel
puts [format "handoff_sdc: %s %s setup %.3f ps, hold %.3f ps with the project SDC" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
