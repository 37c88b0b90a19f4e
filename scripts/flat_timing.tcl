# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of ctb_top with its four lanes
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================
set check_name  flat_timing
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set folder      [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/flat_timing"}]
set build       [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set sdc_folder  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints"}]
set modes       {func shift}
set corners     {SS FF}
set lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
set limit_text  "setup and hold slack >= 0 ps in func and shift at SS and FF; no input-to-output path in func;\
  every register clocked"
set spare_note  "spare flops (spare_*) left out: clock tied low until a metal-only change uses them"

# Netlist and parasitics of a level, one SPEF a corner
proc netlist {level} {
  return $::build/$level/$::stage.v
}

proc parasitics {level corner} {
  return $::build/$level/$::stage.$corner.spef
}

proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# ===========================================================================
# One mode and corner
# ===========================================================================
# Each session loads one corner, as sign-off does, so no view mixes the corners
proc load_flat {mode corner} {
  global lanes tech sdc_folder
  source build/tech/tech.tcl
  foreach file [concat [netlist ctb_top] [netlist ctb_lane] [parasitics ctb_top $corner] [parasitics ctb_lane $corner] \
                  $sdc_folder/ctb_top.$mode.sdc $tech(libs,$corner)] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }

  foreach lib $tech(libs,$corner) {
    read_liberty $lib
  }
  foreach macro $tech(macros) {
    read_liberty $tech(lib,$macro,$corner)
  }
  read_verilog [netlist ctb_lane]
  read_verilog [netlist ctb_top]
  link_design ctb_top

  read_spef [parasitics ctb_top $corner]
  foreach lane $lanes {
    read_spef -path $lane [parasitics ctb_lane $corner]
  }
  set ::clock_tree_built 1
  read_sdc $sdc_folder/ctb_top.$mode.sdc
  set_propagated_clock [all_clocks]

  # Parasitics must cover every loaded net; a net left unannotated would be timed without wires.
  # Drivers that load nothing, such as unused SRAM outputs, are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      incr unannotated
      puts "unannotated loaded net of $name"
    }
  }
  return $unannotated
}

# ===========================================================================
# Unclocked registers
# ===========================================================================
# A spare flop is an instance at a level's top, the top or a lane, named spare_*, with its clock pin
# tied low and its outputs on no net until a metal-only change uses it. Its clock pin has no clock.
proc spare_flop {pin} {
  set path [split $pin /]
  if {[lindex $path 0] in $::lanes} {
    set path [lrange $path 1 end]
  }
  if {[llength $path] != 2 || ![regexp {^spare_\w*$} [lindex $path 0]]} {
    return 0
  }
  set cell [get_cells -of_objects [get_pins $pin]]
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net ne "" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Register clock pins that no clock reaches: spare flops, then the others
proc unclocked_registers {} {
  set spares {}
  set others {}
  foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    foreach pin [lrange $error 1 end] {
      if {[spare_flop $pin]} {
        lappend spares $pin
      } else {
        lappend others $pin
      }
    }
  }
  return [list $spares $others]
}

# Clock arrival at every register and SRAM clock pin, midway between early and late, for the
# clock skew check. Clock gates are no sinks. The spare flops are counted, and any other register
# clock pin that no clock reaches is listed.
proc write_clock_arrivals {file corner} {
  global tech
  set output [open $file w]
  lassign [unclocked_registers] spares others
  puts $output [list spare [llength $spares]]
  set unclocked {}
  foreach pin [concat $spares $others] {
    dict set unclocked $pin 1
  }
  foreach pin $others {
    puts $output [list unclocked $pin]
  }
  foreach clock [all_clocks] {
    puts $output [list period [get_full_name $clock] [get_property $clock period]]
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell in $tech(macros) || [dict exists $unclocked [get_full_name $pin]]} continue
    lappend pins register $pin
  }
  foreach master $tech(macros) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          lappend pins sram:$master $pin
        }
      }
    }
  }
  set unparsed 0
  foreach {kind pin} $pins {
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      puts $output [list $corner $clock $kind [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    } else {
      incr unparsed
    }
  }
  close $output
  if {$unparsed} {
    error "$unparsed clock pins gave no rising clock arrival"
  }
}

proc time_one {mode corner} {
  global folder
  set unannotated [load_flat $mode $corner]
  if {[info exists ::env(CLOCK_ARRIVALS)]} {
    write_clock_arrivals $::env(CLOCK_ARRIVALS) $corner
    return
  }

  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  lassign [unclocked_registers] spares others
  foreach pin [lrange $others 0 19] {
    puts "unclocked register clock pin $pin"
  }
  set through 0
  if {$mode eq "func"} {
    set through [llength [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained \
                            -group_path_count 100 -endpoint_path_count 1]]
  }

  set prefix $folder/$mode.$corner
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix.hold.txt
  if {$through} {
    report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -group_path_count 20 -digits 1 \
      > $prefix.through.txt
  }
  set output [open $prefix.figures w]
  puts $output [list setup_ps $setup hold_ps $hold through $through unannotated $unannotated \
                 unclocked [llength $others] spare_flops [llength $spares] \
                 setup_path [worst_path max] hold_path [worst_path min]]
  close $output
}

# ===========================================================================
# All modes and corners
# ===========================================================================
proc stage_report_figure {level key} {
  set file $::build/$level/reports/$::stage.txt
  if {![file exists $file]} {
    return "not reported"
  }
  set channel [open $file]
  set value "not reported"
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq $key} {
      set value "[lindex $line 1] ps"
    }
  }
  close $channel
  return $value
}

proc time_all {} {
  global modes corners folder stage spare_note
  file mkdir $folder

  # The four sessions run side by side, one thread each; closing a pipe waits for its session
  foreach mode $modes {
    foreach corner $corners {
      file delete $folder/$mode.$corner.figures
      set session($mode.$corner) [open "|env FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner CHECK_STAGE=$stage \
        CHECK_OUT=$folder CHECK_BUILD=$::build CHECK_SDC=$::sdc_folder sta -no_init -no_splash -exit [info script] \
        >& $folder/$mode.$corner.log" w]
    }
  }
  set failed {}
  foreach key [lsort [array names session]] {
    if {[catch {close $session($key)}]} {
      lappend failed $key
    }
  }
  foreach key $failed {
    puts "$key: [exec tail -3 $folder/$key.log]"
  }
  if {[llength $failed]} {
    error "the sessions $failed failed, see $folder/MODE.CORNER.log"
  }

  # Summary
  set report [open $folder/report.txt w]
  set passed 1
  set worst_setup 1e9
  set worst_hold 1e9
  set most_unclocked 0
  set spares_left_out 0
  set line [format "%-6s %-6s %12s %12s %16s %12s %10s" mode corner setup_ps hold_ps input_to_output unannotated \
              unclocked]
  puts $line
  puts $report "Flat timing of ctb_top with the four lanes, stage $stage\n\n$line"
  foreach mode $modes {
    foreach corner $corners {
      set channel [open $folder/$mode.$corner.figures]
      set figures [read $channel]
      close $channel
      if {![dict exists $figures setup_path] || ![dict exists $figures hold_path]} {
        error "$mode $corner gave no worst paths"
      }
      foreach key {setup_ps hold_ps through unannotated unclocked spare_flops} {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
          error "$mode $corner gave no $key"
        }
      }
      dict with figures {
        set line [format "%-6s %-6s %12.1f %12.1f %16d %12d %10d" $mode $corner $setup_ps $hold_ps $through \
                    $unannotated $unclocked]
        if {$setup_ps < 0 || $hold_ps < 0 || $through > 0 || $unannotated > 0 || $unclocked > 0} {
          set passed 0
        }
        set most_unclocked  [expr {max($most_unclocked, $unclocked)}]
        set spares_left_out [expr {max($spares_left_out, $spare_flops)}]
        set worst_setup [expr {min($worst_setup, $setup_ps)}]
        set worst_hold  [expr {min($worst_hold, $hold_ps)}]
      }
      puts $line
      puts $report $line
      lappend paths "$mode $corner setup: [dict get $figures setup_path]" "$mode $corner hold:  [dict get $figures hold_path]"
    }
  }
  set line "note: $spares_left_out $spare_note"
  puts $line
  puts $report "\n$line"
  puts "\nWorst paths"
  puts $report "\nWorst paths\n"
  foreach line $paths {
    puts "  $line"
    puts $report "  $line"
  }

  # Each level's own figures, for comparison
  puts $report "\nEach level alone, from its report of stage $stage (func mode)\n"
  foreach level {ctb_lane ctb_top} {
    set line [format "%-9s setup at SS %-14s hold at FF %s" $level [stage_report_figure $level setup_wns_ss_ps] \
                [stage_report_figure $level hold_wns_ff_ps]]
    puts $line
    puts $report $line
  }
  puts $report "\nWorst paths of each mode and corner: $folder/MODE.CORNER.setup.txt and .hold.txt"
  close $report
  return [list $passed [format "setup %.1f ps, hold %.1f ps, %d unclocked registers" $worst_setup $worst_hold \
                          $most_unclocked]]
}

# ===========================================================================
# Verdict
# ===========================================================================
if {[info exists ::env(FLAT_TIMING_MODE)]} {
  time_one $::env(FLAT_TIMING_MODE) $::env(FLAT_TIMING_CORNER)
} elseif {[catch {time_all} result]} {
  puts "$check_name: cannot run: $result"
  puts "CHECK $check_name: FAIL n/a (limit $limit_text)"
  exit 1
} else {
  lassign $result passed figure
  puts "CHECK $check_name: [expr {$passed ? "PASS" : "FAIL"}] $figure (limit $limit_text)"
  exit [expr {$passed ? 0 : 1}]
}
