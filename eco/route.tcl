# ---------------------------------------------------------------------------
# route.tcl : ECO route of the changed nets, every other wire held
# ---------------------------------------------------------------------------
# A scratch session from the patched DEF (eco/patch.tcl). Every net that the patch did not change is
# made special, its wires and vias special wiring, so that the router treats them as fixed shapes and
# neither moves nor reroutes them; the clock nets among them too (DR-24). In the change's region each
# held clock wire gets a routing blockage of one track on each side, since a special wire keeps no
# non-default spacing to new wires (DR-26). The changed nets are then routed globally and in detail on
# route(eco_layers) only, and the result is written for eco/splice.py, which copies their wiring into
# the patched DEF. A stop with DRT-1231 (a pin without access point), or markers against a held wire
# or a blockage, are answered in the state file (route_state.tcl) and the session exits with 3, so
# that make runs it again from the DEF (a second route in one session keeps the router's first view
# of the nets): blockages are taken off around that place, or the held signal nets of the cells under
# a marker are routed again with the changed nets.
set ::clock_tree_built 1
source flow/open.tcl
set out build/ctb_top_eco
file mkdir $out/reports

set eco(layers)     {M2 M5}
set eco(region_um)  5.0
set eco(clear_um)   1.0
set eco(end_iteration) 12

read_physical
read_def $out/patch.def
set_thread_count $flow(threads)
set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set changed [dict create]
set file [open $out/changed_nets.txt r]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: changed net $name is not in the patched DEF"
  }
  dict set changed $name $net
}
close $file

# State of the earlier attempts: boxes whose blockages are taken off, held nets routed again
set cleared_boxes {}
set released {}
set steer_boxes {}
set attempt 1
if {[file exists $out/route_state.tcl]} {
  source $out/route_state.tcl
}
foreach name $released {
  set net [$block findNet $name]
  dict set changed $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route: attempt $attempt, [llength $cleared_boxes] places cleared of blockages, [llength $released] held nets routed again, [llength $steer_boxes] places blocked for the routed nets"

proc save_state {} {
  set file [open $::out/route_state.tcl w]
  puts $file "# Written by eco/route.tcl after attempt $::attempt; read by the next attempt"
  puts $file [list set attempt [expr {$::attempt + 1}]]
  puts $file [list set cleared_boxes $::cleared_boxes]
  puts $file [list set released $::released]
  puts $file [list set steer_boxes $::steer_boxes]
  close $file
}

# ===========================================================================
# Held nets: wires become special wiring
# ===========================================================================
# Patch rectangles of the held nets, read from the DEF by eco/def_patches.py
source $out/held_patches.tcl
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $item]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          foreach via_box [$via getBoxes] {
            set via_layer [$via_box getTechLayer]
            if {$via_layer ne "NULL" && [$via_layer getName] in {M2 M3}} {
              lappend ::held_shapes([$via_layer getName]) [list [expr {[$point getX] + [$via_box xMin]}] \
                [expr {[$point getY] + [$via_box yMin]}] [expr {[$point getX] + [$via_box xMax]}] \
                [expr {[$point getY] + [$via_box yMax]}]]
            }
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          set layer_name [[$shape getTechLayer] getName]
          if {$layer_name in {M2 M3}} {
            lappend ::held_shapes($layer_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $item
    # The router's patch rectangles, which the path iterator leaves out
    if {[dict exists $::held_patches [$net getName]]} {
      foreach rect [dict get $::held_patches [$net getName]] {
        lassign $rect layer_name rx0 ry0 rx1 ry1
        odb::dbSBox_create $swire [$::tech_db findLayer $layer_name] $rx0 $ry0 $rx1 $ry1 NONE
        if {$layer_name in {M2 M3}} {
          lappend ::held_shapes($layer_name) [list $rx0 $ry0 $rx1 $ry1]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set clock_nets {}
array set held_shapes {M2 {} M3 {}}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
  hold_net $net
  incr held
}
puts "route: $held nets held as special wiring, [llength $clock_nets] of them clock nets; [dict size $changed] nets to route"

# ===========================================================================
# Blockages beside the held clock wires in the change's region
# ===========================================================================
# The region: the box of every pin of the changed nets, widened by eco(region_um)
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set grow [expr {int($eco(region_um) * $dbu)}]
set region [list [expr {int($x0) - $grow}] [expr {int($y0) - $grow}] [expr {int($x1) + $grow}] [expr {int($y1) + $grow}]]
puts "route: change region ([format %.1f [expr {[lindex $region 0] / double($dbu)}]], [format %.1f [expr {[lindex $region 1] / double($dbu)}]]) - ([format %.1f [expr {[lindex $region 2] / double($dbu)}]], [format %.1f [expr {[lindex $region 3] / double($dbu)}]]) um"

lassign $eco(layers) bottom top
set routing_layers {}
set inside 0
foreach layer [$tech_db getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name eq $bottom} {
    set inside 1
  }
  if {$inside} {
    lappend routing_layers $name
  }
  if {$name eq $top} {
    set inside 0
  }
}

# One track on each side of the wire and beyond each of its ends, where the kit's end-of-line rules
# keep a new wire off too; the blockage covers the wire itself
set blockages {}
foreach net $clock_nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {[lsearch -exact $routing_layers [$layer getName]] < 0} continue
      set bx0 [$sbox xMin]
      set by0 [$sbox yMin]
      set bx1 [$sbox xMax]
      set by1 [$sbox yMax]
      if {$bx1 < [lindex $region 0] || $bx0 > [lindex $region 2] || $by1 < [lindex $region 1] || $by0 > [lindex $region 3]} continue
      set pitch [$layer getPitch]
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$bx0 - $pitch}] [expr {$by0 - $pitch}] \
                           [expr {$bx1 + $pitch}] [expr {$by1 + $pitch}]]
    }
  }
}
puts "route: [llength $blockages] routing blockages beside held clock wires in the region"

# ===========================================================================
# Global and detailed route of the changed nets
# ===========================================================================
set_routing_layers -signal $bottom-$top

# The router holds new wires to the spacing of blockages, but not to the corner spacing of special
# wiring (run R18). Each held wire and via pad on M2 and M3 that meets a guide of a routed net is
# copied as a blockage of its own shape, so that the new wires keep every rule to it.
proc copy_held_shapes {} {
  global changed block tech_db held_shapes
  set gcell 570
  set copies 0
  foreach layer_name {M2 M3} {
    set cells [dict create]
    dict for {name net} $changed {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $layer_name} continue
        set box [$guide getBox]
        for {set gx [expr {[$box xMin] / $gcell}]} {$gx <= [$box xMax] / $gcell} {incr gx} {
          for {set gy [expr {[$box yMin] / $gcell}]} {$gy <= [$box yMax] / $gcell} {incr gy} {
            dict set cells "$gx,$gy" 1
          }
        }
      }
    }
    set layer [$tech_db findLayer $layer_name]
    foreach rect $held_shapes($layer_name) {
      lassign $rect x0 y0 x1 y1
      set inside 0
      for {set gx [expr {$x0 / $gcell}]} {$gx <= $x1 / $gcell && !$inside} {incr gx} {
        for {set gy [expr {$y0 / $gcell}]} {$gy <= $y1 / $gcell} {incr gy} {
          if {[dict exists $cells "$gx,$gy"]} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr copies
      }
    }
  }
  puts "route: $copies held wires on M2 and M3 in the routed nets' guides copied as blockages"
}

proc route_once {} {
  global out
  global_route -verbose
  copy_held_shapes
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $::eco(end_iteration) -output_drc $out/reports/eco_route.drc.rpt -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$message: [lindex [lsearch -all -inline [split $log "\n"] {*ERROR*}] end]"
  }
}

# Blockages within eco(clear_um) of a box are taken off; returns how many
proc clear_blockages {x0 y0 x1 y1} {
  set reach [expr {int($::eco(clear_um) * $::dbu)}]
  set removed 0
  set kept {}
  foreach obstruction $::blockages {
    set b [$obstruction getBBox]
    if {[$b xMax] >= $x0 - $reach && [$b xMin] <= $x1 + $reach && [$b yMax] >= $y0 - $reach && [$b yMin] <= $y1 + $reach} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    } else {
      lappend kept $obstruction
    }
  }
  set ::blockages $kept
  return $removed
}

# The held signal nets on a cell are routed again with the changed nets, so that the router picks
# the access points of all the cell's pins together, as it did for release 1.1. Clock nets stay held.
proc release_cell_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::changed [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $::released [$net getName]] >= 0 || [above_eco_layers $net]} continue
    lappend ::released [$net getName]
    incr count
  }
  return $count
}

# A held net with a special wire or via above the ECO's top layer stays held, so that the layers above
# it keep release 1.1's shapes
proc above_eco_layers {net} {
  set top [[$::tech_db findLayer [lindex $::eco(layers) 1]] getRoutingLevel]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        return 1
      }
    }
  }
  return 0
}

# Held signal nets with no special wire above M5 that have a wire on a layer within a box
proc held_nets_at {layer_name x0 y0 x1 y1} {
  set found {}
  set reach 40
  foreach net [$::block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $::changed [$net getName]]} continue
    set near 0
    set high 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {[$layer getRoutingLevel] > [[$::tech_db findLayer M5] getRoutingLevel]} {
          set high 1
        }
        if {[$layer getName] eq $layer_name && [$sbox xMax] >= $x0 - $reach && [$sbox xMin] <= $x1 + $reach &&
            [$sbox yMax] >= $y0 - $reach && [$sbox yMin] <= $y1 + $reach} {
          set near 1
        }
      }
    }
    if {$near && !$high && ![above_eco_layers $net]} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The cells with a pin of a changed net within a box
proc changed_cells_at {x0 y0 x1 y1} {
  set cells {}
  dict for {name net} $::changed {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend cells [$iterm getInst]
      }
    }
  }
  lsort -unique $cells
}

foreach box $cleared_boxes {
  clear_blockages {*}$box
}
# Places where the router's check on the spliced top found a routed wire too close to a held one
# (eco/route_check.tcl): blocked for the routed nets
foreach steer $steer_boxes {
  lassign $steer layer_name bx0 by0 bx1 by1
  odb::dbObstruction_create $block [$tech_db findLayer $layer_name] $bx0 $by0 $bx1 $by1
}

# One route. A DRT-1231 stop, or markers that name a blockage or a held net, are answered for the
# next attempt; any other marker stops the stage.
source flow/route_repair.tcl
if {[catch route_once message]} {
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "route: detailed route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "route: no instance for $pin_name in the router's message: $message"
  }
  set box [$inst getBBox]
  lappend cleared_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  save_state
  puts "route: DRT-1231 on $pin_name; the blockages beside its cell go in the next attempt"
  exit 3
}
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  set answered 0
  foreach marker [read_markers $out/reports/eco_route.drc.rpt] {
    lassign $marker type sources box layer_name
    set blocked 0
    set held 0
    foreach source $sources {
      if {[string match obstruction* $source]} {
        set blocked 1
      } elseif {[regexp {^net:(.+)$} $source -> name] && ![dict exists $changed $name]} {
        set held 1
      }
    }
    lassign [lmap value $box {expr {int($value * $dbu)}}] x0 y0 x1 y1
    if {$blocked} {
      if {[clear_blockages $x0 $y0 $x1 $y1] > 0} {
        lappend cleared_boxes [list $x0 $y0 $x1 $y1]
        incr answered
      } else {
        # Against a copied held wire: that held net, if a signal net below M6, is routed again
        foreach name [held_nets_at $layer_name $x0 $y0 $x1 $y1] {
          if {[lsearch -exact $released $name] < 0} {
            lappend released $name
            incr answered
            puts "route: marker $type at $box on $layer_name against held net $name, routed again"
          }
        }
      }
    } elseif {$held} {
      foreach inst [changed_cells_at $x0 $y0 $x1 $y1] {
        incr answered [release_cell_nets $inst]
      }
    }
  }
  if {$answered > 0} {
    save_state
    puts "route: $markers DRC markers; $answered answers for the next attempt"
    exit 3
  }
}
puts "route: $markers DRC markers at attempt $attempt, [llength $blockages] blockages kept, [llength $cleared_boxes] places cleared"
save_state
write_db $out/route_scratch.odb
write_def $out/route_scratch.def
set file [open $out/routed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
puts "route: [dict size $changed] nets routed, [llength $released] of them held nets on cells with markers: $released"
if {$markers > 0} {
  error "route: $markers DRC markers; see $out/reports/eco_route.drc.rpt"
}
