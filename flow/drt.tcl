# ---------------------------------------------------------------------------
# drt.tcl : detailed route, DRC markers, extracted timing
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/open.tcl
source flow/route_repair.tcl
open_design $out/grt.odb 0

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer

# ===========================================================================
# Detailed route
# ===========================================================================
detailed_route -droute_end_iter $route(end_iteration) -output_drc $out/reports/route.drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] DRC markers after the first route"
set markers [repair_markers route $out/reports/route.drc.rpt [drt::detailed_route_num_drvs]]
puts "route: $markers DRC markers"

# Extraction drops the router's patches, so the database is written first
write_db $out/route.odb

# ===========================================================================
# Extracted timing
# ===========================================================================
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $out/route.spef
}
read_constraints
stage_report route [list drc_markers $markers]
picture route
if {$markers > 0} {
  error "route: $markers DRC markers; see $out/reports/route.drc.rpt"
}
