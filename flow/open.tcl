# ---------------------------------------------------------------------------
# open.tcl : session set-up shared by the OpenROAD stages
# ---------------------------------------------------------------------------
source flow/settings.tcl
source build/tech/tech.tcl

set level  $::env(LEVEL)
set out    build/$level
set mode   func
file mkdir $out/reports

set_thread_count $flow(threads)

# ===========================================================================
# Views
# ===========================================================================
# Macros of each level; the top holds the lanes as hardened blocks
set level_macros(ctb_lane)  {fakeram7_2048x39 fakeregfile_128x64}
set level_macros(ctb_top)   {fakeram7_256x256}
set lane_views              build/ctb_lane/views

proc read_views {} {
  global tech flow level level_macros lane_views
  define_corners {*}$flow(corners)
  foreach corner $flow(corners) {
    foreach lib $tech(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    foreach macro $level_macros($level) {
      read_liberty -corner $corner $tech(lib,$macro,$corner)
    }
    if {$level eq "ctb_top"} {
      read_liberty -corner $corner $lane_views/ctb_lane_$corner.lib
    }
  }
}

proc read_physical {} {
  global tech level level_macros lane_views
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  foreach macro $level_macros($level) {
    read_lef $tech(lef,$macro)
  }
  if {$level eq "ctb_top"} {
    read_lef $lane_views/ctb_lane.lef
  }
}

# A stage opens the previous stage's database, or the netlist at the floorplan. Once the tree is
# built, the port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read and can't change later. A stage that reads an extraction reads the SDC after it
# (read_constraints); the others read it on wire estimates.
proc open_design {source {constraints 1}} {
  global level mode
  read_views
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_physical
    read_verilog $source
    link_design $level
  }
  source flow/layer_rc.tcl
  set_dont_use $::tech(dont_use)
  if {$constraints} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      estimate_parasitics -placement
    }
    read_constraints
  }
}

proc read_constraints {} {
  global level mode
  read_sdc constraints/$level.$mode.sdc
}

# ===========================================================================
# Stage report
# ===========================================================================
# Worst setup slack at SS against the stage margin, which is the slack the stage must keep for
# the stages after it; hold at FF and design rules beside it. Routing stages add their figures,
# such as overflow and DRC markers, as key and value pairs.
proc stage_report {stage {figures {}}} {
  global out margin level
  set file $out/reports/$stage.txt
  set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
  set stage_margin $margin($stage)
  set verdict [expr {$setup_slack >= $stage_margin ? "MET" : "MISSED"}]
  set report [open $file w]
  puts $report "stage           $stage"
  puts $report "level           $level"
  puts $report [format "setup_wns_ss_ps %.1f" $setup_slack]
  puts $report [format "setup_tns_ss_ps %.1f" $setup_tns]
  puts $report [format "hold_wns_ff_ps  %.1f" $hold_slack]
  puts $report [format "stage_margin_ps %d" $stage_margin]
  puts $report "margin          $verdict"
  foreach {key value} $figures {
    puts $report [format "%-15s %s" $key $value]
  }
  close $report
  puts "stage $stage: setup WNS [format %.1f $setup_slack] ps at SS, margin $stage_margin ps: $verdict"
  report_checks -path_delay max -scenes SS -group_path_count 12 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/reports/$stage.paths.txt
  report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $out/reports/$stage.endpoints.txt
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $out/reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/$stage.drv.txt
  vt_report $stage
}

# Cells by threshold voltage, against the SLVT cap
proc vt_report {stage} {
  global out tech
  array set count {RVT 0 LVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[string match *_ASAP7_75t_SL $name]} {
      incr count(SLVT)
    } elseif {[string match *_ASAP7_75t_L $name]} {
      incr count(LVT)
    } elseif {[string match *_ASAP7_75t_R $name]} {
      incr count(RVT)
    }
  }
  set total [expr {max(1, $count(RVT) + $count(LVT) + $count(SLVT))}]
  set share [expr {100.0 * $count(SLVT) / $total}]
  set report [open $out/reports/$stage.txt a]
  puts $report "cells           $total"
  lassign [cell_areas] cell_area macro_area block_area core_area
  puts $report [format "cell_area_um2   %.1f" $cell_area]
  puts $report [format "macro_area_um2  %.1f" $macro_area]
  puts $report [format "block_area_um2  %.1f" $block_area]
  puts $report [format "core_area_um2   %.1f" $core_area]
  puts $report [format "vt              RVT %d LVT %d SLVT %d (%.1f%%, cap %d%%)" \
    $count(RVT) $count(LVT) $count(SLVT) $share $tech(slvt_cap_pct)]
  close $report
  return $share
}

# ===========================================================================
# SLVT cap
# ===========================================================================
# Repair takes SLVT freely, so the SLVT cells with the most setup slack go back to LVT until the
# share is at the cap.
proc vt_cap {cap_pct} {
  set slvt {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int($total * $cap_pct / 100.0)}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    lappend ranked [list $slack [$inst getName] [[$inst getMaster] getName]]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    lassign $item slack name master
    replace_cell $name [regsub {_SL$} $master _L]
  }
  puts "vt_cap: $excess SLVT cells swapped to LVT"
}

# ===========================================================================
# Mirroring
# ===========================================================================
# Each placed standard cell, in name order, is mirrored about its vertical axis where that shortens
# the half-perimeter of its nets. It stands in for optimize_mirroring, whose candidate order follows
# the addresses of the nets in memory, so that two runs of one database differed by a cell (run R13).
# Nets with more than 100 pins, such as the scan enable, are left out, as the tool does.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX}
  array set small {}
  foreach net [$block getNets] {
    set small($net) [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                           && [llength [$net getITerms]] <= 100}]
  }
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend names [$inst getName]
  }
  set mirrored 0
  set saved 0
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $small($net) && $net ni $nets} {
        lappend nets $net
      }
    }
    if {![llength $nets]} continue
    set before [nets_hpwl $nets]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set gain [expr {$before - [nets_hpwl $nets]}]
    if {$gain > 0} {
      incr mirrored
      incr saved $gain
    } else {
      $inst setLocationOrient $orient
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "mirror_cells: %d cells mirrored, half-perimeter %.1f um shorter" $mirrored [expr {double($saved) / $dbu}]]
}

proc nets_hpwl {nets} {
  set total 0
  foreach net $nets {
    set box [$net getTermBBox]
    incr total [expr {[$box dx] + [$box dy]}]
  }
  return $total
}

# ===========================================================================
# Picture
# ===========================================================================
# Die, core, cells, macros and pins as boxes in um, drawn by flow/picture.py
proc picture {stage} {
  global out
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set file [open $out/reports/$stage.shapes w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $file "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq "ctb_lane" ? "block" : "macro"}]
    } elseif {[$master getType] eq "CORE"} {
      if {[string match spare_* [$inst getName]]} {
        set kind spare
      } elseif {[string match *CTS* [$inst getName]]} {
        set kind clock
      } else {
        set kind cell
      }
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $file "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $file "pin [expr {[$box xMin] / $dbu - 0.3}] [expr {[$box yMin] / $dbu - 0.3}] [expr {[$box xMax] / $dbu + 0.3}] [expr {[$box yMax] / $dbu + 0.3}]"
    }
  }
  close $file
}

# Standard cells with taps, without fill and decap; SRAMs, hardened blocks and the core apart
proc cell_areas {} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "ctb_lane"} {
      set blocks [expr {$blocks + $area}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros $blocks $core_area]
}
