# ---------------------------------------------------------------------------
# eco_plant.tcl : setup and hold misses planted on a routed copy
# ---------------------------------------------------------------------------
# The routed database and extraction of PLANT_SOURCE get a setup miss at SS (cells of the worst path
# set to their smallest RVT size) and a hold miss at FF (hold buffers taken out). The changed nets are
# routed again and extracted, and the result is written as this build's routed stage for the ECO stage.
set ::clock_tree_built 1
source flow/open.tcl
set source $::env(PLANT_SOURCE)
open_design $source/route.odb 0

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set block [ord::get_db_block]

foreach corner $flow(corners) {
  read_spef -corner $corner $source/route.spef
}
read_constraints

# Targets of the planted misses, ps, on the source's extraction. Hold read 8 to 14 ps better once the
# joined nets were routed and extracted.
set setup_target_ps -20
set hold_target_ps  -15

# ===========================================================================
# Slack, as the stage reports read it
# ===========================================================================
proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]
}

proc failing_endpoints {scene delay} {
  llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
}

proc timing_figures {} {
  list [setup_slack] [failing_endpoints SS max] [hold_slack] [failing_endpoints FF min]
}

set before [timing_figures]
puts [format "plant: before, setup %.1f ps (%d endpoints failing), hold %.1f ps (%d endpoints failing)" {*}$before]

# ===========================================================================
# Setup miss at SS
# ===========================================================================
# The smallest RVT cell of a master's function, by the kit's names (function, drive, Vt)
proc smallest_rvt {master} {
  global tech
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(R|L|SL)$} $master -> function]} {
    return $master
  }
  set best $master
  set best_area 1e9
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_R] {
    set name [get_name $cell]
    if {![regexp "^${function}x\[0-9p\]+\[a-zA-Z\]*_ASAP7_75t_R\$" $name] || $name in $tech(dont_use)} continue
    set area [get_property $cell area]
    if {$area < $best_area} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

# The incremental global route follows every change from here, gives the changed nets new guides and
# drops their wires
global_route -start_incremental

# Each round sets the combinational cells of the worst path to their smallest RVT size
set touched {}
set setup_plants {}
for {set round 0} {$round < 10 && [setup_slack] > $setup_target_ps} {incr round} {
  set path [find_timing_paths -path_delay max -scenes SS -group_path_count 1]
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set smallest [smallest_rvt $master]
    if {$smallest eq $master} continue
    replace_cell [$inst getName] $smallest
    lappend setup_plants [list [$inst getName] $master $smallest [[$iterm getNet] getName]]
    foreach pin_iterm [$inst getITerms] {
      set net [$pin_iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    incr changed
  }
  if {$changed == 0} break
}
foreach plant $setup_plants {
  puts [format "plant: setup, %s %s -> %s, drives %s" {*}$plant]
}

# ===========================================================================
# Hold miss at FF
# ===========================================================================
# Hold buffers of the repair between two signal nets, with the hold slack that their removal leaves
# (slack through the buffer less its delay, at FF)
proc hold_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    if {![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0 || [$in_net getSigType] ne "SIGNAL"} continue
    set path [find_timing_paths -path_delay min -scenes FF -through [get_pins $name/Y]]
    if {$path eq ""} continue
    set arrival {}
    foreach point [get_property $path points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} continue
    set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
    lappend candidates [list [expr {[get_property $path slack] - $delay}] $name]
  }
  lsort -real -index 0 $candidates
}

# The loads of a removed buffer move to its input net
set hold_plants {}
while {[llength $hold_plants] < 3 && [hold_slack] > $hold_target_ps} {
  set candidates [hold_candidates]
  if {[llength $candidates] == 0} break
  lassign [lindex $candidates 0] estimate name
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $in_net
  }
  set out_name [$out_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] 1
  lappend hold_plants [list $name $master [$in_net getName] $out_name [join $loads " "] $estimate]
}
foreach plant $hold_plants {
  puts [format "plant: hold, %s %s removed, %s now drives %s (was %s), estimated hold slack %.1f ps" \
    [lindex $plant 0] [lindex $plant 1] [lindex $plant 2] [lindex $plant 4] [lindex $plant 3] [lindex $plant 5]]
}

set planted [timing_figures]
puts [format "plant: planted on the source's extraction, setup %.1f ps (%d), hold %.1f ps (%d)" {*}$planted]

# ===========================================================================
# Route and extraction of the planted copy
# ===========================================================================
# The detailed router routes the changed nets along their new guides
global_route -end_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "plant: [llength $setup_plants] cells resized, [llength $hold_plants] buffers removed, $rerouted nets routed again"
detailed_route -droute_end_iter $route(end_iteration) -output_drc $out/reports/plant.drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "plant: $markers DRC markers after routing the planted copy"

# Extraction drops the router's patches, so the database is written first
write_db $out/route.odb
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $out/route.spef
}
read_constraints

# ===========================================================================
# Report
# ===========================================================================
set after [timing_figures]
puts [format "plant: after, setup %.1f ps (%d endpoints failing), hold %.1f ps (%d endpoints failing)" {*}$after]
set report [open $out/reports/plant.txt w]
puts $report "level                 $level"
puts $report "source                $source"
foreach {label figures} [list before $before planted $planted routed $after] {
  lassign $figures setup setup_failing hold hold_failing
  puts $report [format "%-21s %.1f ps, %d endpoints" "setup_wns_ss_$label" $setup $setup_failing]
  puts $report [format "%-21s %.1f ps, %d endpoints" "hold_wns_ff_$label" $hold $hold_failing]
}
foreach plant $setup_plants {
  puts $report [format "setup_plant           %s %s -> %s, drives %s" {*}$plant]
}
foreach plant $hold_plants {
  lassign $plant name master in_net out_net loads
  puts $report "hold_plant            $name $master removed, $in_net drives $loads (was $out_net)"
}
puts $report "plant_drc_markers     $markers"
close $report
report_checks -path_delay max -scenes SS -digits 1 > $out/reports/plant.paths.txt
report_checks -path_delay min -scenes FF -digits 1 > $out/reports/plant.hold.txt
if {$markers > 0} {
  error "plant: $markers DRC markers; see $out/reports/plant.drc.rpt"
}
