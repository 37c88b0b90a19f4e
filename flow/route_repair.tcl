# ---------------------------------------------------------------------------
# route_repair.tcl : DRC markers left by detailed route, routed again
# ---------------------------------------------------------------------------
# Sourced by drt.tcl and eco.tcl after their detailed route. The router ends with markers when its
# last iterations carry one conflict unchanged, as at a macro pin (run R13). Each round takes the
# wires off the nets in the markers, and in later rounds also off every net whose wires cross a
# marker's box widened by route(repair_reach_um), and routes them again on the kept guides. The stage
# fails only if markers remain after route(repair_rounds) rounds.

# Markers of the router's report: type, sources and box in um
proc read_markers {report} {
  set markers {}
  set file [open $report r]
  set type ""
  set sources {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
      set sources [regexp -all -inline {\S+} $names]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
    }
  }
  close $file
  return $markers
}

# Signal nets named in the markers, and in wide rounds the routed nets whose wires cross the boxes
proc marker_nets {markers reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets {}
  foreach marker $markers {
    lassign $marker type sources box layer
    foreach source $sources {
      # The router names a source net:NAME, inst:NAME or obs:NAME; only nets are routed again
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  if {$reach_um > 0} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set wire_box [$wire getBBox]
      if {$wire_box eq "NULL" || $wire_box eq ""} continue
      foreach marker $markers {
        lassign [lindex $marker 2] x0 y0 x1 y1
        set reach [expr {$reach_um * $dbu}]
        if {[$wire_box xMax] >= $x0 * $dbu - $reach && [$wire_box xMin] <= $x1 * $dbu + $reach &&
            [$wire_box yMax] >= $y0 * $dbu - $reach && [$wire_box yMin] <= $y1 * $dbu + $reach} {
          dict set nets [$net getName] $net
          break
        }
      }
    }
  }
  return $nets
}

# Rounds of rip-up and reroute on the count of markers that the last route left in its report;
# returns the markers left. The report of each round is kept.
proc repair_markers {stage report count} {
  global route
  for {set round 1} {$count > 0 && $round <= $route(repair_rounds)} {incr round} {
    set markers [read_markers $report]
    if {[llength $markers] != $count} {
      error "$stage: the router counts $count markers, its report $report lists [llength $markers]"
    }
    set reach [expr {$round == 1 ? 0 : $route(repair_reach_um)}]
    set nets [marker_nets $markers $reach]
    if {![dict size $nets]} {
      error "$stage: no signal net in the $count markers of $report"
    }
    foreach marker $markers {
      lassign $marker type sources box layer
      puts "$stage: repair round $round, marker $type on $layer at $box between $sources"
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "$stage: repair round $round, wires of [dict size $nets] nets removed, routing again"
    file copy -force $report [file rootname $report].round$round.rpt
    detailed_route -droute_end_iter $route(end_iteration) -output_drc $report -verbose 1
    set count [drt::detailed_route_num_drvs]
    puts "$stage: repair round $round, $count DRC markers after it"
  }
  return $count
}
