# ---------------------------------------------------------------------------
# handoff_sdc_check.tcl : hand-off SDC timed alone against the project SDC
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================
set check_name  handoff_sdc
set folder      [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/handoff_sdc"}]
set build       [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set handoff     [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$build/handoff"}]
set figures     [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "$build/ctb_top/reports"}]
set final       $build/ctb_top/reports
set modes       {func shift}
set corners     {SS TT FF}

# The generator writes the project SDC's figures to 1 fs from the same database and extraction, so
# the two agree to rounding. The final stage prints 0.1 ps and times both corners in one session,
# where its reference registers can differ from those of one corner alone: its worst path must agree
# to 0.2 ps once moved by the shift of its port's reference arrival, and its worst slack within 0.2 ps
# plus the shifts of all clocks.
set project_tolerance_ps 0.01
set final_tolerance_ps   0.2
set limit_text "every slack within $project_tolerance_ps ps of the project SDC; the final stage's worst\
 path within $final_tolerance_ps ps after its reference shift"

# Statements a stand-alone SDC may hold, and the queries inside them
set sdc_commands {set_units create_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path}
set sdc_queries {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_inputs all_outputs}

proc handoff_sdc {mode corner} {
  return $::handoff/ctb_top.$mode.$corner.sdc
}

proc read_text {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc value_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

# A slack in ps; INF, which Tcl also reads as a number, and none are not
proc finite {value} {
  return [expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value]}]
}

# ===========================================================================
# One mode and corner
# ===========================================================================
# Only the cell, SRAM and lane views of the corner, the top's netlist and extraction, and the SDC
proc time_one {mode corner} {
  global build folder sdc_commands sdc_queries
  source $build/tech/tech.tcl
  set sdc [handoff_sdc $mode $corner]
  set views [concat $tech(libs,$corner) [lmap macro $tech(macros) {set tech(lib,$macro,$corner)}] \
               $build/ctb_lane/views/ctb_lane_$corner.lib]
  foreach file [concat $views $build/ctb_top/final.v $build/ctb_top/final.$corner.spef $sdc] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }

  # Stand-alone: SDC statements and queries only, no variables, procedures or sourced files
  set statement ""
  set number 0
  foreach line [split [read_text $sdc] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line] && $statement eq ""} continue
    append statement " [string trimright $line \\]"
    if {[string match {*\\} $line]} continue
    set words [regexp -all -inline {\S+} $statement]
    # Names in braces may hold a '$' (Yosys register names); outside them it would be a variable
    regsub -all {\{[^{}]*\}} $statement {} bare
    if {[lindex $words 0] ni $sdc_commands || [regexp {[$;]|\msource\M|\mproc\M} $bare]} {
      error "$sdc line $number is no plain SDC statement"
    }
    foreach {match query} [regexp -all -inline {\[([a-z_]+)} $statement] {
      if {$query ni $sdc_queries} {
        error "$sdc line $number evaluates $query"
      }
    }
    set statement ""
  }

  foreach lib $views {
    read_liberty $lib
  }
  read_verilog $build/ctb_top/final.v
  link_design ctb_top
  read_spef $build/ctb_top/final.$corner.spef

  # The SDC must read without a single warning, such as a name that matches nothing
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set said [sta::redirect_string_end]
  puts $said
  if {$failed} {
    error "read_sdc: $message"
  }
  if {[regexp -line {^.*(Warning|Error).*$} $said warning]} {
    error "read_sdc: $warning"
  }

  # The figures the generator writes for the project SDC
  set lines {}
  lappend lines [list worst setup [value_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
  lappend lines [list worst hold [value_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1]
      set slack [expr {[llength $ends] ? [value_text [get_property [lindex $ends 0] slack]] : "none"}]
      lappend lines [list group_$check $group $slack]
    }
  }
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    lappend lines [list port_setup $name [value_text [get_property [dict get $ports $name] slack_max]]]
    lappend lines [list port_hold $name [value_text [get_property [dict get $ports $name] slack_min]]]
  }

  # The final stage's worst path, from its startpoint to its endpoint pin
  if {[info exists ::env(HANDOFF_SDC_PATH)] && $::env(HANDOFF_SDC_PATH) ne ""} {
    lassign $::env(HANDOFF_SDC_PATH) side start_kind start end_kind end
    set from [get_$start_kind -quiet $start]
    set to   [get_$end_kind -quiet $end]
    if {[llength $from] != 1 || [llength $to] != 1} {
      error "the final stage's path from $start to $end is not in the netlist"
    }
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no timed path from $start to $end"
    }
    lappend lines [list final_path $side [value_text [get_property [lindex $ends 0] slack]]]
  }

  set channel [open $folder/$mode.$corner.figures w]
  puts $channel [join $lines \n]
  close $channel
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $folder/$mode.$corner.setup.txt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $folder/$mode.$corner.hold.txt
}

# ===========================================================================
# Figures files
# ===========================================================================
# {kind name} to value, with every value a slack in ps, INF or none
proc read_figures {file} {
  set figures {}
  set number 0
  foreach line [split [string trim [read_text $file]] \n] {
    incr number
    if {[catch {llength $line} count] || $count < 3} {
      error "$file line $number is not read: $line"
    }
    dict set figures [lrange $line 0 1] [lrange $line 2 end]
  }
  foreach key {{worst setup} {worst hold}} {
    if {![dict exists $figures $key]} {
      error "$file has no $key slack"
    }
  }
  return $figures
}

# ===========================================================================
# The final stage's reports
# ===========================================================================
# From a report_checks -format full_clock_expanded report: the worst slack, its path, and the arrival
# of each clock's reference register, which a port path shows just ahead of its external delay
proc read_final_report {file side corner} {
  set text [read_text $file]
  set starts [regexp -all -indices -inline -line {^Startpoint:.*$} $text]
  if {![llength $starts]} {
    error "$file holds no path"
  }
  set worst ""
  set references {}
  for {set index 0} {$index < [llength $starts]} {incr index} {
    set first [lindex $starts $index 0 0]
    set last  [expr {$index + 1 < [llength $starts] ? [lindex $starts $index+1 0 0] - 1 : [string length $text]}]
    set block [split [string range $text $first $last] \n]
    set head  [join [lrange $block 0 3] " "]
    set type  ""
    set scene ""
    set slack ""
    set end_pin ""
    set part  launch
    foreach line $block {
      regexp {^Path Type: (\S+)} $line -> type
      regexp {^Corner: (\S+)} $line -> scene
      regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $line -> slack
      if {[string match "*data arrival time*" $line]} {
        set part capture
      }
      if {$part eq "launch" && [regexp {^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+)\s+\((\w+)} $line -> pin cell]} {
        set end_pin [list [expr {$cell eq "out" ? "ports" : "pins"}] $pin]
      }
    }
    if {$type ne $side || $scene ne $corner || $slack eq "" ||
        ![regexp {^Startpoint: (\S+)\s+\(([^)]*)\)} $head -> start start_text] || $end_pin eq ""} {
      error "$file path [expr {$index + 1}] is not read (type '$type', corner '$scene', slack '$slack')"
    }
    set ports {}
    foreach direction {input output} {
      if {[regexp "\\($direction port clocked by (\\S+)\\)" $head -> clock]} {
        lappend ports $direction $clock [reference_arrival $block $direction $clock]
        dict lappend references $clock [lindex $ports end]
      }
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start_kind [expr {[string match "*port*" $start_text] ? "ports" : "cells"}]
      set path [list $side $start_kind $start {*}$end_pin]
      set path_ports $ports
    }
  }
  if {[dict size $references] == 0} {
    error "$file shows no port path, so its reference arrivals are not known"
  }
  return [list $worst $path $path_ports $references]
}

# The clock pin time ahead of the external delay, less the clock edge, in the launch part for an
# input and the capture part for an output
proc reference_arrival {block direction clock} {
  set edge_time ""
  set pin_time  ""
  set part      launch
  set wanted    [expr {$direction eq "input" ? "launch" : "capture"}]
  foreach line $block {
    if {[string match "*data arrival time*" $line]} {
      set part capture
    }
    if {$part ne $wanted} continue
    if {[regexp "^\\s*-?\\d+\\.\\d+\\s+(-?\\d+\\.\\d+)\\s+clock $clock \\((rise|fall) edge\\)" $line -> time]} {
      set edge_time $time
    } elseif {[regexp {^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+[\^v]\s+\S+\s+\(} $line -> time]} {
      set pin_time $time
    } elseif {[string match "*$direction external delay*" $line]} {
      break
    }
  }
  if {$edge_time eq "" || $pin_time eq ""} {
    error "no reference arrival of $clock in a path of the final stage"
  }
  return [expr {$pin_time - $edge_time}]
}

proc final_stage_figure {key} {
  foreach line [split [read_text $::final/final.txt] \n] {
    if {[lindex $line 0] eq $key && [string is double -strict [lindex $line 1]]} {
      return [lindex $line 1]
    }
  }
  error "$::final/final.txt has no $key"
}

# ===========================================================================
# All modes and corners
# ===========================================================================
proc check_all {} {
  global modes corners folder figures final project_tolerance_ps final_tolerance_ps
  file mkdir $folder
  foreach mode $modes {
    foreach corner $corners {
      read_figures $figures/handoff_sdc.$mode.$corner.txt
      read_text [handoff_sdc $mode $corner]
    }
  }

  # The final stage times func: setup at SS, hold at FF
  set finals {}
  foreach {side check corner file key} {max setup SS final.setup_SS.txt setup_wns_ss_ps
                                         min hold   FF final.hold_FF.txt  hold_wns_ff_ps} {
    lassign [read_final_report $final/$file $side $corner] worst path path_ports references
    set summary [final_stage_figure $key]
    if {abs($worst - $summary) > 0.051} {
      error "$final/$file gives $worst ps, $final/final.txt $summary ps"
    }
    dict set finals $corner [dict create side $side check $check file $file worst $worst path $path \
                               path_ports $path_ports references $references]
  }

  # Three sessions side by side, one thread each; closing a pipe waits for its session
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      file delete $folder/$mode.$corner.figures
      set path [expr {$mode eq "func" && [dict exists $finals $corner] ? [dict get $finals $corner path] : ""}]
      set session($corner) [open "|env HANDOFF_SDC_MODE=$mode HANDOFF_SDC_CORNER=$corner [list HANDOFF_SDC_PATH=$path] \
        CHECK_OUT=$folder CHECK_BUILD=$::build HANDOFF=$::handoff FIGURES=$figures \
        sta -no_init -no_splash -exit [info script] >& $folder/$mode.$corner.log" w]
    }
    foreach corner $corners {
      if {[catch {close $session($corner)}]} {
        lappend failed $mode.$corner
      }
    }
  }
  foreach key $failed {
    puts "$key: [exec tail -3 $folder/$key.log]"
  }
  if {[llength $failed]} {
    error "the sessions $failed failed, see $folder/MODE.CORNER.log"
  }

  # Against the project SDC, figure by figure
  set passed 1
  set count 0
  set largest 0.0
  set report [open $folder/report.txt w]
  set line [format "%-6s %-6s %12s %12s %12s %12s %12s" mode corner setup_ps project_ps hold_ps project_ps differences]
  puts $line
  puts $report "Hand-off SDC timed alone against the project SDC, in ps\n\n$line"
  foreach mode $modes {
    foreach corner $corners {
      set expected [read_figures $figures/handoff_sdc.$mode.$corner.txt]
      set measured [read_figures $folder/$mode.$corner.figures]
      set expected [dict filter $expected script {key value} {expr {[lindex $key 0] ne "reference"}}]
      set measured [dict filter $measured script {key value} {expr {[lindex $key 0] ne "final_path"}}]
      set differences 0
      foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
        if {![dict exists $expected $key] || ![dict exists $measured $key]} {
          puts $report "  $mode $corner $key: only in one of the two"
          incr differences
          continue
        }
        set want [dict get $expected $key]
        set have [dict get $measured $key]
        incr count
        if {$want eq $have} continue
        if {[finite $want] && [finite $have]} {
          set largest [expr {max($largest, abs($want - $have))}]
          if {abs($want - $have) <= $project_tolerance_ps} continue
        }
        puts $report "  $mode $corner $key: stand-alone $have, project $want"
        incr differences
      }
      if {$differences} {
        set passed 0
      }
      set line [format "%-6s %-6s %12s %12s %12s %12s %12d" $mode $corner \
        [dict get $measured {worst setup}] [dict get $expected {worst setup}] \
        [dict get $measured {worst hold}] [dict get $expected {worst hold}] $differences]
      puts $line
      puts $report $line
    }
  }

  # Against the final stage: its reference arrivals shift every port path of a clock alike
  puts $report ""
  dict for {corner stage} $finals {
    dict with stage {
      set project  [read_figures $figures/handoff_sdc.func.$corner.txt]
      set measured [read_figures $folder/func.$corner.figures]
      set shifts {}
      foreach key [dict keys $project] {
        if {[lindex $key 0] ne "reference"} continue
        set clock [lindex $key 1]
        lassign [dict get $project $key] pin mean early late
        if {![dict exists $references $clock]} {
          error "$final/$file shows no port path of $clock, so its reference arrival is not known"
        }
        set arrivals [dict get $references $clock]
        if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 0.15} {
          error "$final/$file shows two reference arrivals for $clock: $arrivals"
        }
        dict set shifts $clock [expr {[lindex $arrivals 0] - ($side eq "max" ? $late : $early)}]
      }

      # Its worst path: an input moves by minus the shift for setup and by plus it for hold, an output the other way
      set moved [dict get $measured [list final_path $side]]
      foreach {direction clock arrival} $path_ports {
        set sign [expr {($direction eq "input") == ($side eq "max") ? -1 : 1}]
        set moved [expr {$moved + $sign * [dict get $shifts $clock]}]
      }
      set path_difference [expr {abs($moved - $worst)}]

      # Its worst slack, bounded by all shifts
      set allowed [expr {$final_tolerance_ps + [tcl::mathop::+ {*}[lmap {clock shift} $shifts {expr {abs($shift)}}]]}]
      set have [dict get $measured [list worst $check]]
      set difference [expr {abs($have - $worst)}]

      set text [lmap {clock shift} $shifts {format "%s %.1f" $clock $shift}]
      set line [format "func %s %s: final stage %.1f ps, stand-alone %.3f ps; reference shift %s ps; worst path\
 %.3f ps after the shift, %.3f ps off; worst slack %.3f ps off, %.3f ps allowed" $corner $check $worst $have \
        [join $text ", "] $moved $path_difference $difference $allowed]
      puts $line
      puts $report $line
      if {$path_difference > $final_tolerance_ps || $difference > $allowed} {
        set passed 0
      }
    }
  }
  close $report
  return [list $passed [format "largest difference %.3f ps over %d figures" $largest $count]]
}

# ===========================================================================
# Verdict
# ===========================================================================
if {[info exists ::env(HANDOFF_SDC_MODE)]} {
  time_one $::env(HANDOFF_SDC_MODE) $::env(HANDOFF_SDC_CORNER)
} elseif {[catch {check_all} result]} {
  puts "$check_name: cannot run: $result"
  puts "CHECK $check_name: FAIL n/a (limit $limit_text)"
  exit 1
} else {
  lassign $result passed figure
  puts "CHECK $check_name: [expr {$passed ? "PASS" : "FAIL"}] $figure (limit $limit_text)"
  exit [expr {$passed ? 0 : 1}]
}
