# ---------------------------------------------------------------------------
# clock_report.tcl : flat clock skew and SRAM clock schedule
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================
set check_name  clock_skew
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set skew_pct    [expr {[info exists ::env(CHECK_SKEW_PCT)] ? $::env(CHECK_SKEW_PCT) : 5}]
set folder      [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clock_report"}]
set build       [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set sdc_folder  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints"}]
set corners     {SS FF}
set lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
set limit_text  "registers $skew_pct% of each clock's period flat, SRAMs on schedule, at SS and FF;\
  every register clocked"

# SRAM clock schedule: arrival after the mean of the registers of its own block, ps, from and to
set schedule(fakeram7_256x256,SS)   {-130 -40}
set schedule(fakeram7_256x256,FF)   {-70  -15}
set schedule(fakeram7_2048x39,SS)   {30   80}
set schedule(fakeram7_2048x39,FF)   {15   45}
set schedule(fakeregfile_128x64,SS) {30   80}
set schedule(fakeregfile_128x64,FF) {15   45}

# ===========================================================================
# Arrivals
# ===========================================================================
# The flat design of both netlists with their extraction, one corner a session, as in the flat
# timing check. Timing each level alone would count the lane's own clock port driver on top of the
# top's buffer in front of the lane's pin.
proc measure {} {
  global stage corners folder build sdc_folder
  file mkdir $folder
  foreach corner $corners {
    file delete $folder/arrivals.$corner
    set session($corner) [open "|env FLAT_TIMING_MODE=func FLAT_TIMING_CORNER=$corner \
      CLOCK_ARRIVALS=$folder/arrivals.$corner CHECK_STAGE=$stage CHECK_OUT=$folder CHECK_BUILD=$build \
      CHECK_SDC=$sdc_folder sta -no_init -no_splash -exit scripts/flat_timing.tcl >& $folder/$corner.log" w]
  }
  set failed {}
  foreach corner $corners {
    if {[catch {close $session($corner)}]} {
      puts "$corner: [exec tail -3 $folder/$corner.log]"
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    error "the sessions of $failed failed, see $folder/CORNER.log"
  }
}

# Block of a pin: a lane, or the top
proc block_of {pin} {
  set first [lindex [split $pin /] 0]
  return [expr {$first in $::lanes ? $first : "ctb_top"}]
}

proc summarize {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}] [llength $values]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ===========================================================================
# Skew and schedule
# ===========================================================================
# The timing session lists each register clock pin that no clock reaches, other than a spare flop's,
# and counts the spare flops
proc judge {} {
  global corners folder skew_pct schedule
  set off_schedule {}
  set unclocked {}
  set spares_left_out 0
  set worst_pct 0.0
  set worst_text ""
  set report [open $folder/report.txt w]
  set line [format "%-6s %-9s %-26s %9s %9s %9s %8s %6s" clock corner pins min_ps mean_ps max_ps skew_ps count]
  puts $line
  puts $report "Flat clock arrivals, midway between early and late, ps\n\n$line"

  foreach corner $corners {
    set file [open $folder/arrivals.$corner]
    array unset registers
    array unset srams
    set clocks {}
    set spares ""
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] eq "spare" && [llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        set spares [lindex $line 1]
        continue
      }
      if {[lindex $line 0] eq "unclocked" && [llength $line] == 2} {
        lappend unclocked "[lindex $line 1] at $corner"
        continue
      }
      if {[lindex $line 0] eq "period"} {
        set period([lindex $line 1]) [lindex $line 2]
        continue
      }
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        error "unparsed line in $folder/arrivals.$corner: $line"
      }
      lassign $line scene clock kind pin arrival
      set block [block_of $pin]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      if {$kind eq "register"} {
        lappend registers($clock) $arrival
        lappend registers($clock,$block) $arrival
      } elseif {[string match sram:* $kind]} {
        lappend srams($clock) [list [string range $kind 5 end] $block $pin $arrival]
      } else {
        error "unknown kind $kind in $folder/arrivals.$corner"
      }
    }
    close $file
    if {![llength $clocks]} {
      error "no arrivals in $folder/arrivals.$corner"
    }
    if {$spares eq ""} {
      error "no spare flop count in $folder/arrivals.$corner"
    }
    set spares_left_out [expr {max($spares_left_out, $spares)}]

    foreach clock [lsort $clocks] {
      foreach block [concat ctb_top $::lanes] {
        if {![info exists registers($clock,$block)]} continue
        lassign [summarize $registers($clock,$block)] low high skew count
        set line [format "%-6s %-9s %-26s %9.1f %9.1f %9.1f %8.1f %6d" $clock $corner "$block registers" $low \
          [mean $registers($clock,$block)] $high $skew $count]
        puts $line
        puts $report $line
      }
      lassign [summarize $registers($clock)] low high skew count
      set line [format "%-6s %-9s %-26s %9.1f %9.1f %9.1f %8.1f %6d" $clock $corner "all registers, flat" $low \
        [mean $registers($clock)] $high $skew $count]
      puts $line
      puts $report $line
      set pct [expr {100.0 * $skew / $period($clock)}]
      if {$pct >= $worst_pct} {
        set worst_pct $pct
        set worst_text [format "%.1f ps flat register skew of %s at %s (%.1f%% of the period)" $skew $clock $corner $pct]
      }

      # Each SRAM against its schedule, from the mean of its own block's registers
      if {![info exists srams($clock)]} continue
      foreach sram $srams($clock) {
        lassign $sram master block pin arrival
        if {![info exists schedule($master,$corner)]} {
          error "no clock schedule for $master at $corner"
        }
        lassign $schedule($master,$corner) earliest latest
        set after [expr {$arrival - [mean $registers($clock,$block)]}]
        set verdict [expr {$after >= $earliest && $after <= $latest ? "on schedule" : "OFF SCHEDULE"}]
        set line [format "%-6s %-9s %-26s %9.1f %+9.1f after registers, schedule %+d to %+d, %s" $clock $corner \
          [file dirname $pin] $arrival $after $earliest $latest $verdict]
        puts $line
        puts $report $line
        if {$verdict ne "on schedule"} {
          lappend off_schedule [format "%s at %s %+.1f ps" [file dirname $pin] $corner $after]
        }
      }
    }
  }
  set line "note: $spares_left_out spare flops (spare_*) left out: clock tied low until a metal-only change uses them"
  puts $line
  puts $report "\n$line"
  foreach item $unclocked {
    puts $report "unclocked register clock pin $item"
  }
  close $report
  set passed [expr {$worst_pct <= $skew_pct && ![llength $off_schedule] && ![llength $unclocked]}]
  if {[llength $off_schedule]} {
    append worst_text "; off schedule: [join $off_schedule {, }]"
  }
  if {[llength $unclocked]} {
    append worst_text "; [llength $unclocked] unclocked: [join [lrange $unclocked 0 3] {, }]"
  }
  return [list $passed $worst_text]
}

# ===========================================================================
# Verdict
# ===========================================================================
# CLOCK_ARRIVALS_READY judges arrivals already in the output folder, as the check's own tests do
if {[catch {
  if {![info exists ::env(CLOCK_ARRIVALS_READY)]} {
    measure
  }
  judge
} result]} {
  puts "$check_name: cannot run: $result"
  puts "CHECK $check_name: FAIL n/a (limit $limit_text)"
  exit 1
}
lassign $result passed figure
puts "CHECK $check_name: [expr {$passed ? "PASS" : "FAIL"}] $figure (limit $limit_text)"
exit [expr {$passed ? 0 : 1}]
