# ---------------------------------------------------------------------------
# ci_check.tcl : placed level against the landing checks
# ---------------------------------------------------------------------------
# Each check prints one 'ci_check' line; any failure ends the session with an error. Constraints
# that match nothing show as STA warnings while the SDC is read, which make reads from the log.
source flow/open.tcl
open_design $out/place.odb
set failures 0

proc verdict {name problems {detail {}}} {
  upvar failures failures
  if {$problems} {
    incr failures
    puts "ci_check $name: FAIL, $problems $detail"
  } else {
    puts "ci_check $name: pass"
  }
}

# ===========================================================================
# Constraints
# ===========================================================================
# A spare flop is an instance at the level's top named spare_*, with its clock pin tied low and its
# outputs on no net until a metal-only change uses it. Its pins are left out of the unclocked
# endpoints.
proc spare_flop_pin {object} {
  if {![regexp {^(spare_\w*)/[^/]+$} $object -> name]} {
    return 0
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# An endpoint that only a set_max_delay times, such as a reset synchroniser's first stage behind its
# asynchronous port, has no clocked path but is bounded
set unconstrained 0
set spares {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  puts [lindex $error 0]
  foreach object [lrange $error 1 end] {
    if {[spare_flop_pin $object]} {
      puts "  $object: spare flop"
      dict set spares [file dirname $object] 1
      continue
    }
    set bounded 0
    foreach path [find_timing_paths -to [get_pins -quiet $object] -path_delay max] {
      if {[$path slack] < 1e30} {
        set bounded 1
      }
    }
    if {$bounded} {
      puts "  $object: bounded by set_max_delay"
    } else {
      puts "  $object"
      incr unconstrained
    }
  }
}
puts "ci_check unconstrained_endpoints: note: [dict size $spares] spare flops (spare_*) left out: clock tied low\
  until a metal-only change uses them"
verdict unconstrained_endpoints $unconstrained "unclocked or unconstrained endpoints"

# ===========================================================================
# Macros
# ===========================================================================
# Placed and fixed, on the manufacturing grid, inside the core, mirrored only about the y axis,
# and clear of one another
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set grid    [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set illegal {}
set macros  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name in orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
foreach problem $illegal {
  puts "  $problem"
}
verdict macros [llength $illegal] "illegal macros"

set placement_errors [catch {check_placement} message]
if {$placement_errors} {
  puts "  $message"
}
verdict placement $placement_errors "check_placement failed"

# ===========================================================================
# Supplies
# ===========================================================================
# Every supply pin on its net, then each net's grid reaches every instance
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr floating
      puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}
verdict supply_pins $floating "supply pins off their net"

foreach net {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net} message]
  if {$grid_errors} {
    puts "  $message"
  }
  verdict grid_$net $grid_errors "unconnected grid or instances"
}

vt_report ci
if {$failures} {
  error "ci_check: $failures checks failed on $level"
}
