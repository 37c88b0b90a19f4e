# ---------------------------------------------------------------------------
# route_check.tcl : the router's DRC check on the spliced top, all nets regular
# ---------------------------------------------------------------------------
# In eco/route.tcl the held nets are special wiring, and the router does not hold its new wires to
# the corner spacing of special wiring (run R18: 20 corner spacing errors between new and held wires
# that the route itself did not report). This session reads the spliced DEF, in which every net is
# regular again, and runs the router's check over the change's region. A violation between a routed
# net and a held one is answered in the state file, and the session exits with 3: a blockage keeps
# the routed net off that place in the next attempt, or, at a pin of a routed net, the held net is
# routed again. Violations that name no routed net are release 1.1's and are counted only.
source flow/settings.tcl
source build/tech/tech.tcl
source flow/open.tcl
source flow/route_repair.tcl
set out build/ctb_top_eco

read_physical
read_def $out/eco.def
set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $flow(threads)

# Routing layer number of the highest wire of a net, and of the ECO's top layer (eco/route.tcl)
proc highest_layer {net} {
  set highest 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item
  return $highest
}
set eco_top_number [[$tech_db findLayer M5] getRoutingLevel]

# Keep-off distance of a layer: its corner spacing (M2, M3 0.020 um; M4, M5 0.048 um in the kit's
# LEF), in dbu
proc keep_off {layer} {
  set name [$layer getName]
  if {$name in {M2 M3}} {
    return [expr {int(0.020 * $::dbu)}]
  }
  return [expr {int(0.048 * $::dbu)}]
}

# Cells with a pin of a routed net whose box holds the given box
proc pins_at {x0 y0 x1 y1} {
  set cells {}
  dict for {name flag} $::routed {
    foreach iterm [[$::block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}

set routed [dict create]
set file [open $out/routed_nets.txt r]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file

# The region: every pin of the routed nets, widened by 5 um
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name flag} $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set grow [expr {5 * $dbu}]
set region [list [expr {int($x0) - $grow}] [expr {int($y0) - $grow}] [expr {int($x1) + $grow}] [expr {int($y1) + $grow}]]
drt::check_drc -output_file $out/reports/eco_check.drc.rpt -box $region

set state $out/route_state.tcl
if {![file exists $state]} {
  error "route_check: no state file $state from eco/route.tcl"
}
source $state
if {![info exists steer_boxes]} {
  set steer_boxes {}
}
set answered 0
set own 0
set others 0
foreach marker [read_markers $out/reports/eco_check.drc.rpt] {
  lassign $marker type sources box layer_name
  set names {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    }
  }
  set mine [lmap name $names {expr {[dict exists $routed $name] ? $name : [continue]}}]
  if {[llength $mine] == 0} {
    incr others
    continue
  }
  if {[llength $names] < 2} {
    # One routed net alone, which the route's own check passed: kept off that place, unless it lies
    # at a routed pin, where the access point stays
    incr own
    lassign [lmap value $box {expr {int(round($value * $dbu))}}] bx0 by0 bx1 by1
    if {[llength [pins_at $bx0 $by0 $bx1 $by1]] == 0} {
      set reach [keep_off [$tech_db findLayer $layer_name]]
      set steer [list $layer_name [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
      if {[lsearch -exact $steer_boxes $steer] < 0} {
        lappend steer_boxes $steer
        incr answered
      }
      puts "route_check: $type on $names at $box on $layer_name, one net: kept off"
    } else {
      puts "route_check: $type on $names at $box on $layer_name, one net at a pin"
    }
    continue
  }
  # The router did not hold its wire to the held net's shape here. Away from pins it is kept off the
  # place in the next attempt: a blockage over the violation's box, widened by the layer's corner
  # spacing, or its minimum spacing where it has none. At a pin of a routed net the router cannot move
  # its access point, so the held net, if it is a signal net with no wire above the ECO's layers, is
  # routed again with the routed nets and the router holds the two to every rule.
  lassign [lmap value $box {expr {int(round($value * $dbu))}}] bx0 by0 bx1 by1
  set cells [pins_at $bx0 $by0 $bx1 $by1]
  set held_nets [lmap name $names {expr {[dict exists $routed $name] ? [continue] : $name}}]
  set layer [$tech_db findLayer $layer_name]
  foreach name $held_nets {
    set net [$block findNet $name]
    set movable [expr {[$net getSigType] eq "SIGNAL" && [highest_layer $net] <= $eco_top_number}]
    if {[llength $cells] > 0 && $movable} {
      # At a routed pin: the held signal net is routed again with the routed nets
      if {[lsearch -exact $released $name] < 0} {
        lappend released $name
        incr answered
      }
      puts "route_check: $type between $names at $box on $layer_name, at a pin: $name routed again"
    } elseif {[llength $cells] > 0} {
      # At a routed pin beside a held clock wire: the pin's access point stays, so its track is
      # blocked on the side away from the violation; the routed wire then leaves the pin towards the
      # held wire and runs past its corner, as release 1.1's wire did
      set cell [[lindex $cells 0] getBBox]
      set pitch [$layer getPitch]
      set centre [expr {([$cell xMin] + [$cell xMax]) / 2}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set track [expr {$by0 - $pitch / 4}]
        if {$bx0 > $centre} {
          set steer [list $layer_name [expr {[$cell xMin] - $pitch * 10}] [expr {$track - $pitch / 4}] [expr {$bx0 - $pitch * 3 / 2}] [expr {$track + $pitch / 4}]]
        } else {
          set steer [list $layer_name [expr {$bx1 + $pitch * 3 / 2}] [expr {$track - $pitch / 4}] [expr {[$cell xMax] + $pitch * 10}] [expr {$track + $pitch / 4}]]
        }
      } else {
        set reach [keep_off $layer]
        set steer [list $layer_name [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
      }
      if {[lsearch -exact $steer_boxes $steer] < 0} {
        lappend steer_boxes $steer
        incr answered
      }
      puts "route_check: $type between $names at $box on $layer_name, at a pin beside $name: pin track blocked away from it"
    } else {
      set reach [keep_off $layer]
      set steer [list $layer_name [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
      if {[lsearch -exact $steer_boxes $steer] < 0} {
        lappend steer_boxes $steer
        incr answered
      }
      puts "route_check: $type between $names at $box on $layer_name: routed net kept off"
    }
  }
}
set report [open $out/reports/eco_check.txt w]
puts $report "# eco/route_check.tcl after attempt [expr {$attempt - 1}]: the router's check on the spliced top, region $region (dbu)"
puts $report "violations_between_routed_and_held  $answered new answers"
puts $report "violations_on_one_routed_net        $own"
puts $report "violations_without_routed_nets      $others"
close $report
puts "route_check: $answered violations between routed and held nets answered, $own on one routed net, $others without routed nets"
if {$answered > 0} {
  set file [open $state a]
  puts $file [list set released $released]
  puts $file [list set steer_boxes $steer_boxes]
  close $file
  exit 3
}
