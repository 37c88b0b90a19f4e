# ---------------------------------------------------------------------------
# spares.tcl : spare-cell groups, inserted in the placement stage
# ---------------------------------------------------------------------------
# Sourced by place.tcl after scan stitching and tie repair, before detailed placement, which
# legalises the groups in. Each group is one tie cell and the cells of spare(group); every input is
# tied low, every output is open, and the flops' clock pins sit on the tie, so they are on no chain
# and in no clock tree. Groups stand where the placed cells are dense (specification, section on
# spare cells).

# Standard-cell instances counted for density: placed logic, no taps, fill or macros
proc spare_density_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# Largest-remainder share of count groups over the bins, by weight; ties go to the lower bin index
proc spare_share {weights count} {
  set total 0.0
  foreach weight $weights {
    set total [expr {$total + $weight}]
  }
  set shares {}
  set remainders {}
  set given 0
  set index 0
  foreach weight $weights {
    set exact [expr {$total > 0 ? $count * $weight / $total : 0.0}]
    set whole [expr {int(floor($exact))}]
    lappend shares $whole
    lappend remainders [list [expr {$exact - $whole}] $index]
    incr given $whole
    incr index
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -integer -index 1 $remainders]]
  foreach item [lrange $ranked 0 [expr {$count - $given - 1}]] {
    set bin [lindex $item 1]
    lset shares $bin [expr {[lindex $shares $bin] + 1}]
  }
  return $shares
}

# Group origins in DBU: bins of spare(bin_um) over the core, cells counted by their centre, groups
# shared in proportion to the counts; east_min groups at least in the core's east third
proc spare_sites {block groups east_min} {
  global spare
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {int($spare(bin_um) * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows    [expr {int(ceil(double([$core dy]) / $bin))}]
  set east_x  [expr {[$core xMin] + 2 * [$core dx] / 3}]
  array set count {}
  array set sum_x {}
  array set sum_y {}
  foreach inst [spare_density_cells $block] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {min($columns - 1, ($x - [$core xMin]) / $bin)}],[expr {min($rows - 1, ($y - [$core yMin]) / $bin)}]
    if {![info exists count($key)]} {
      set count($key) 0
      set sum_x($key) 0
      set sum_y($key) 0
    }
    incr count($key)
    incr sum_x($key) $x
    incr sum_y($key) $y
  }
  # Bins in a fixed order: column, then row
  set east {}
  set rest {}
  foreach key [lsort -dictionary [array names count]] {
    set centre_x [expr {$sum_x($key) / $count($key)}]
    if {$centre_x >= $east_x} {
      lappend east $key
    } else {
      lappend rest $key
    }
  }
  set all [concat $east $rest]
  set weights {}
  foreach key $all {
    lappend weights $count($key)
  }
  set shares [spare_share $weights $groups]
  set east_given 0
  foreach share [lrange $shares 0 [expr {[llength $east] - 1}]] {
    incr east_given $share
  }
  if {$east_given < $east_min} {
    set east_weights {}
    foreach key $east {
      lappend east_weights $count($key)
    }
    set rest_weights {}
    foreach key $rest {
      lappend rest_weights $count($key)
    }
    set shares [concat [spare_share $east_weights $east_min] [spare_share $rest_weights [expr {$groups - $east_min}]]]
  }
  # Several groups in one bin stand side by side, 5 um apart, centred on the bin's cells
  set sites {}
  foreach key $all share $shares {
    set x [expr {$sum_x($key) / $count($key)}]
    set y [expr {$sum_y($key) / $count($key)}]
    for {set k 0} {$k < $share} {incr k} {
      set offset [expr {int((($k - ($share - 1) / 2.0) * 5.0) * $dbu)}]
      lappend sites [list [expr {$x + $offset}] $y]
    }
  }
  return $sites
}

# One group at x y: a tie cell and the group's cells in two rows; returns the logic cells
proc spare_group {block group x y} {
  global spare tech
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_height [[lindex [$block getRows] 0] getSite]
  set row_height [$site_height getHeight]
  set prefix [format "spare_%02d" $group]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $tech(tie_low) 0]] ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm [lindex $tech(tie_low) 1]] connect $net
  set logic {}
  set cursor [expr {$x + [[$tie getMaster] getWidth]}]
  set row 0
  foreach {kind master number} $spare(cells) {
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
      $inst setLocation $cursor [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
      if {$row == 0 && $cursor - $x > $spare(row_um) * $dbu} {
        set cursor $x
        set row 1
      }
      if {![string match $spare(flop_pattern) $master]} {
        lappend logic $inst
      }
    }
  }
  return $logic
}

# Every group of the level. Supply pins are joined before dont_touch is set on the logic cells,
# since global_connect skips a dont_touch instance; the flops stay free for the tree builder.
proc insert_spares {level} {
  global spare
  set block [ord::get_db_block]
  set sites [spare_sites $block $spare(groups,$level) $spare(east_min,$level)]
  set logic {}
  set group 0
  foreach site $sites {
    lassign $site x y
    lappend logic {*}[spare_group $block $group $x $y]
    incr group
  }
  global_connect
  foreach inst $logic {
    $inst setDoNotTouch 1
  }
  puts "spares: $group groups, [expr {$group * $spare(group_size)}] cells and $group ties inserted"
}
