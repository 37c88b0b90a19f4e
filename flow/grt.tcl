# ---------------------------------------------------------------------------
# grt.tcl : global route, antennas, repair on route estimates
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/open.tcl
open_design $out/cts.odb

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $grt(adjustment) {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Global route with its total overflow, read from the router's final congestion table
proc route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "grt: no congestion table in the router's output"
  }
  return $overflow
}

# ===========================================================================
# Global route
# ===========================================================================
set overflow [route_overflow -congestion_iterations $grt(congestion_iterations) -allow_congestion -verbose \
  -congestion_report_file $out/reports/grt.congestion.rpt]
puts "grt: overflow $overflow after the first route"

# The router's markers of overflowing cells are in the congestion report
if {$overflow > 0} {
  write_db $out/grt_failed.odb
  error "grt: overflow $overflow; see $out/reports/grt.congestion.rpt"
}

# ===========================================================================
# Repair on route estimates
# ===========================================================================
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt(setup_margin_ps) -repair_tns 100 -max_utilization $place(max_util,$level)
repair_timing -hold -setup_margin $grt(setup_margin_ps) -hold_margin $cts(hold_margin_ps,$level) \
  -max_utilization $place(max_util,$level)
vt_cap $tech(slvt_cap_pct)

global_route -start_incremental
detailed_placement
mirror_cells
set overflow [route_overflow -end_incremental -allow_congestion -verbose]
puts "grt: overflow $overflow after repair"

# ===========================================================================
# Antennas
# ===========================================================================
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  set antenna_nets [check_antennas]
}
check_placement
global_connect

# ===========================================================================
# Reports and database
# ===========================================================================
estimate_parasitics -global_routing
stage_report grt [list overflow $overflow antenna_nets $antenna_nets]
picture grt
write_db $out/grt.odb
if {$overflow > 0} {
  error "grt: overflow $overflow after repair"
}
