# ---------------------------------------------------------------------------
# exception_report.tcl : endpoints of each timing exception of ctb_top
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================
set check_name  exception_endpoints
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set folder      [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/exception_report"}]
set build       [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set sdc_folder  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints"}]
set modes       {func shift}
set corner      SS
set path_limit  100000
set limit_text  "every excepted endpoint is a synchroniser's first stage, a reset synchroniser's input or proven handshake data"

# Registers that capture handshake data across the clocks. The crossing proof and the bench's
# crossing checks show their data stable from one capturing clock edge before capture to one after.
set proven_banks {
  u_regs.access_address
  u_regs.access_write
  u_regs.access_wdata
  u_ahb_bridge.ahb_rdata
}

# Exceptions by the timing checks they remove
set path_commands   {set_false_path set_max_delay set_min_delay set_multicycle_path}
set refused         {set_clock_groups set_disable_timing set_data_check create_generated_clock}

# ===========================================================================
# One mode
# ===========================================================================
# Path exceptions are recorded, not applied, so that every path they would cover can still be
# found. Case analysis is applied, because it defines the mode.
proc record_exceptions {} {
  set ::recorded {}
  foreach command $::path_commands {
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::recorded [list COMMAND [info frame -1] $args]
    }]
  }
  rename ::set_case_analysis ::exception_report_case_analysis
  proc ::set_case_analysis {args} {
    lappend ::recorded [list set_case_analysis [info frame -1] $args]
    ::exception_report_case_analysis {*}$args
  }
  foreach command $::refused {
    proc ::$command {args} [list error "$command: its endpoints are not counted by this script"]
  }
}

# Names of clocks, ports, pins and cells in an argument; a long list by its first name and count
proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  if {[llength $names] > 4} {
    return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
  }
  return [join $names " "]
}

# Query options, sides and a readable form of one path exception
proc exception_query {command arguments} {
  set sides [expr {$command eq "set_min_delay" ? "min" : "max"}]
  if {$command eq "set_false_path"} {
    set sides {max min}
  }
  set query {}
  set text $command
  set setup 0
  set hold 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        incr index
        lappend query $word [lindex $arguments $index]
        append text " $word {[object_names [lindex $arguments $index]]}"
      }
      -setup {
        set setup 1
      }
      -hold {
        set hold 1
      }
      -ignore_clock_latency - -start - -end {
        append text " $word"
      }
      -comment {
        incr index
      }
      default {
        if {![string is double -strict $word]} {
          error "$command: argument '$word' is not understood"
        }
        append text " $word"
      }
    }
  }
  if {$command eq "set_false_path" && $setup != $hold} {
    set sides [expr {$hold ? "min" : "max"}]
  }
  if {$command eq "set_multicycle_path" && $hold} {
    set sides min
  }
  if {$hold && $command in {set_false_path set_multicycle_path}} {
    set text [regsub "^$command" $text "$command -hold"]
  }
  return [list $query $sides $text]
}

# The comment block above an exception, across the exceptions written under it
proc reason {file line} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set comment {}
  set number [expr {$line - 2}]
  while {$number >= 0 && [regexp "^\\s*([join [concat $::path_commands set_case_analysis] |])\\M" [lindex $lines $number]]} {
    incr number -1
  }
  while {$number >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $number] -> text] && ![regexp {^[=-]{10,}} $text]} {
    set comment [linsert $comment 0 $text]
    incr number -1
  }
  set text [string trim [lindex $lines [expr {$line - 1}]]]
  if {[regexp {;\s*#\s*(.*)$} $text -> trailing]} {
    lappend comment $trailing
  }
  return [join $comment " "]
}

# Register bank of a flop: its name without bit index and the synthesis suffix
proc bank {instance} {
  return [regsub {(\[\d+\])+$} [regsub {\$.*$} $instance ""] ""]
}

# Input pins that an output drives, through buffers and inverters
proc loads {pins} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend found {*}[loads [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# A ctb_sync first stage: a register named stage1 whose output feeds one register alone, the second
# stage, beside the scan chain. Synthesis renames the second stage after its output net.
proc first_stage {cell} {
  if {![regexp {\.stage1(\[\d+\])?\$} [get_full_name $cell]]} {
    return 0
  }
  set functional {}
  foreach load [loads [get_pins -of_objects $cell -filter "direction == output"]] {
    if {[get_property $load lib_pin_name] ne "SI"} {
      lappend functional [get_full_name $load]
    }
  }
  return [expr {[llength $functional] == 1 && [dict exists $::data_pins [lindex $functional 0]]}]
}

proc count_mode {mode} {
  global build stage corner sdc_folder folder path_limit
  source build/tech/tech.tcl
  set database $build/ctb_top/$stage.odb
  set parasitics $build/ctb_top/$stage.$corner.spef
  set sdc $sdc_folder/ctb_top.$mode.sdc
  foreach file [concat $database $parasitics $sdc build/ctb_lane/views/ctb_lane_$corner.lib $tech(libs,$corner)] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }

  foreach lib $tech(libs,$corner) {
    read_liberty $lib
  }
  read_liberty $tech(lib,fakeram7_256x256,$corner)
  read_liberty build/ctb_lane/views/ctb_lane_$corner.lib
  read_db $database
  read_spef $parasitics

  # The SDC is sourced, not read with read_sdc, so that each exception keeps its file and line
  set ::clock_tree_built 1
  record_exceptions
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] eq ""} {
        error "clock [get_full_name $clock] is created on the inner pin [get_full_name $source]"
      }
    }
  }

  set ::data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set ::data_pins [get_full_name $pin] 1
  }

  set exceptions [open $folder/$mode.exceptions w]
  set endpoints [open $folder/$mode.endpoints w]
  set index 0
  foreach item $::recorded {
    lassign $item command frame arguments
    incr index
    if {![dict exists $frame file] || ![dict exists $frame line]} {
      error "$command was not read from a file"
    }
    set file [dict get $frame file]
    set line [dict get $frame line]
    set where "[file tail $file]:$line"
    if {$command eq "set_case_analysis"} {
      lassign $arguments value objects
      puts $exceptions [list $index $where "set_case_analysis $value {[object_names $objects]}" [reason $file $line]]
      continue
    }
    lassign [exception_query $command $arguments] query sides text
    puts $exceptions [list $index $where $text [reason $file $line]]

    foreach side $sides {
      set ends [find_timing_paths -path_delay $side {*}$query -unconstrained -group_path_count $path_limit \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] >= $path_limit} {
        error "$where: $path_limit paths or more, the count may be cut short"
      }
      foreach end $ends {
        set pin [get_property $end endpoint]
        set endpoint [get_full_name $pin]
        set start [get_property $end startpoint]
        set start_name [get_full_name $start]
        set from_port [expr {[get_ports -quiet $start_name] ne ""}]
        set class other
        set group $endpoint
        if {[dict exists $::data_pins $endpoint]} {
          set group [bank [file dirname $endpoint]]
          if {[first_stage [get_cells -of_objects $pin]]} {
            set class [expr {$from_port ? "reset_synchroniser" : "synchroniser"}]
          }
        } elseif {[get_ports -quiet $endpoint] ne ""} {
          set group "port $endpoint"
        } else {
          set group "[get_property [get_cells -of_objects $pin] ref_name] pin"
        }
        if {$class eq "other"} {
          set class [expr {$from_port ? "other_from_port" : "other_from_clock"}]
        }
        puts $endpoints [list $index $side $endpoint $start_name $class $group]
      }
    }
  }
  close $exceptions
  close $endpoints
}

# ===========================================================================
# All modes
# ===========================================================================
proc read_list {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set items [split [string trimright [read $channel] \n] \n]
  close $channel
  return $items
}

proc report_all {} {
  global modes folder proven_banks stage
  file mkdir $folder
  file delete $folder/report.txt

  # One session a mode, side by side, one thread each
  foreach mode $modes {
    file delete $folder/$mode.exceptions $folder/$mode.endpoints
    set session($mode) [open "|env EXCEPTION_MODE=$mode CHECK_STAGE=$stage CHECK_OUT=$folder CHECK_BUILD=$::build \
      CHECK_SDC=$::sdc_folder openroad -no_init -no_splash -exit -threads 1 [info script] >& $folder/$mode.log" w]
  }
  set failed {}
  foreach mode $modes {
    if {[catch {close $session($mode)}]} {
      lappend failed $mode
    }
  }
  foreach mode $failed {
    puts "$mode: [exec tail -3 $folder/$mode.log]"
  }
  if {[llength $failed]} {
    error "the sessions of $failed failed, see $folder/MODE.log"
  }

  # Per exception
  set report [open $folder/report.txt w]
  set heading [format "%-6s %-22s %9s %6s %6s %6s  %s" mode source endpoints sync reset other exception]
  puts $report "Endpoints of each timing exception of ctb_top, stage $stage\n"
  puts $report $heading
  puts $heading
  set total_exceptions 0
  set total_endpoints 0
  set unproven {}
  set reasons {}
  foreach mode $modes {
    set counted {}
    foreach line [read_list $folder/$mode.endpoints] {
      lassign $line index side endpoint start class group
      dict set counted $index $endpoint $class
      if {$class in {other_from_port other_from_clock} && $group ni $proven_banks} {
        dict set unproven "$mode $class $group" $endpoint 1
      }
      if {$class in {other_from_port other_from_clock}} {
        dict set others_pins "$mode $class $group" $endpoint 1
      }
    }
    foreach line [read_list $folder/$mode.exceptions] {
      lassign $line index where text reason
      incr total_exceptions
      array set classes {synchroniser 0 reset_synchroniser 0 other_from_port 0 other_from_clock 0}
      set count 0
      if {[dict exists $counted $index]} {
        dict for {endpoint class} [dict get $counted $index] {
          incr classes($class)
          incr count
        }
      }
      incr total_endpoints $count
      set other [expr {$classes(other_from_port) + $classes(other_from_clock)}]
      set line [format "%-6s %-22s %9d %6d %6d %6d  %s" $mode $where $count $classes(synchroniser) \
                  $classes(reset_synchroniser) $other $text]
      puts $line
      puts $report $line
      dict set reasons $where $reason
    }
  }

  puts $report "\nReasons, from the comment above each exception\n"
  dict for {where reason} $reasons {
    puts $report "  $where: $reason"
  }

  # Other endpoints by register bank
  puts $report "\nEndpoints that are no synchroniser's input, by register bank or cell\n"
  if {[info exists others_pins]} {
    dict for {key pins} $others_pins {
      lassign $key mode class
      set group [lrange $key 2 end]
      set proven [expr {[join $group] in $proven_banks ? "proven" : "unproven"}]
      puts $report [format "  %-6s %-17s %5d  %-9s %s" $mode $class [dict size $pins] $proven [join $group]]
    }
  }
  set unproven_count 0
  dict for {key pins} $unproven {
    incr unproven_count [dict size $pins]
  }
  set summary "$total_exceptions exceptions, $total_endpoints excepted endpoints (summed over exceptions), $unproven_count distinct endpoints unproven"
  puts $report "\n$summary"
  close $report
  puts "\n$summary; details in $folder/report.txt"
  return [list [expr {$unproven_count == 0}] $summary]
}

# ===========================================================================
# Verdict
# ===========================================================================
if {[info exists ::env(EXCEPTION_MODE)]} {
  if {[catch {count_mode $::env(EXCEPTION_MODE)} result]} {
    puts "$::env(EXCEPTION_MODE): $result"
    exit 1
  }
} elseif {[catch {report_all} result]} {
  puts "$check_name: cannot run: $result"
  puts "CHECK $check_name: FAIL n/a (limit $limit_text)"
  exit 1
} else {
  lassign $result passed figure
  puts "CHECK $check_name: [expr {$passed ? "PASS" : "FAIL"}] $figure (limit $limit_text)"
  exit [expr {$passed ? 0 : 1}]
}
