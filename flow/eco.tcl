# ---------------------------------------------------------------------------
# eco.tcl : last timing and slew repairs on the routed database
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/open.tcl
source flow/route_repair.tcl
open_design $out/route.odb 0

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set block [ord::get_db_block]

# The routed stage's extraction: extracting here would drop the router's patches from the wires
# that the ECO route keeps, and break their connectivity
foreach corner $flow(corners) {
  read_spef -corner $corner $out/route.spef
}
read_constraints

# ===========================================================================
# Misses on the extracted layout
# ===========================================================================
# Setup at SS against the routed stage's margin, hold at FF, and the design rules
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_slack $hold_slack $slew_misses $cap_misses]

if {$setup_slack >= $margin(route) && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: nothing to repair"
  stage_report eco [list eco_cells 0]
  write_db $out/eco.odb
  exit 0
}

# ===========================================================================
# Repair
# ===========================================================================
# Every cell as it stands, so that only new and resized cells move and only their nets are rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The clock network stays as routed. In the first top ECO the repairs resized and moved cells beside
# the gated clocks' root buffers, and 331 spacing markers between those roots' wide-spaced wires and
# the rails could not be routed away.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [sta::find_net [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach name [dict keys $clock_cells] {
  set_dont_touch [get_cells $name]
}
puts "eco: [dict size $clock_cells] clock cells and their nets kept as they are"

global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $margin(route) -max_utilization $place(max_util,$level)
repair_timing -hold -setup_margin $margin(route) -hold_margin $cts(hold_margin_ps,$level) -max_utilization $place(max_util,$level)

# Unchanged cells stay where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# New, resized and moved cells, and the nets on their pins
set eco_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr eco_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
global_route -end_incremental
check_placement
global_connect

# Only the touched nets are routed again, along the kept guides. A reroute of a few nets can stop
# with DRT-1231 (a pin with no access point) on a net that the ECO did not touch. That net's wires go
# too and the route starts again. After three such stops every wire but the clock's is routed again.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The router's error gives only its id to catch; the pin is named in the logged text, which is taken
# in as the route runs and handed back with the error
proc eco_route {} {
  global route out
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $route(end_iteration) -output_drc $out/reports/eco.drc.rpt -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$message: [lindex [lsearch -all -inline [split $log "\n"] {*ERROR*}] end]"
  }
}

# global_route -end_incremental has already dropped the wires of the nets it rerouted, so the count
# is of the touched nets
destroy_wires [dict values $touched]
puts "eco: $eco_cells new, resized or moved cells, [dict size $touched] nets rerouted"
set attempt 0
while {[catch eco_route message]} {
  incr attempt
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name] || $attempt > 3} {
    puts "eco: routing the touched nets stopped ($message), routing every signal net again"
    set signal_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend signal_nets $net
      }
    }
    puts "eco: [destroy_wires $signal_nets] nets rerouted"
    eco_route
    break
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name in the router's message: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "eco: DRT-1231 on $pin_name, wires of [$net getName] removed, routing again"
  destroy_wires [list $net]
}
puts "eco: [drt::detailed_route_num_drvs] DRC markers after the route"
set markers [repair_markers eco $out/reports/eco.drc.rpt [drt::detailed_route_num_drvs]]
write_db $out/eco.odb

# ===========================================================================
# Reports
# ===========================================================================
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $out/eco.spef
}
stage_report eco [list drc_markers $markers eco_cells $eco_cells]
if {$markers > 0} {
  error "eco: $markers DRC markers; see $out/reports/eco.drc.rpt"
}
