# ---------------------------------------------------------------------------
# route_repair_demo.tcl : the route stage's marker repair on a routed database that kept markers
# ---------------------------------------------------------------------------
# LEVEL=ctb_lane DB=route.odb REPORT=route.drc.rpt OUT=repaired.odb openroad -exit scripts/route_repair_demo.tcl
# Opens a database that detailed route left with markers (the route stage writes it before it
# stops), and runs the same repair rounds as the route stage, on a copy of the router's report.
set ::clock_tree_built 1
source flow/open.tcl
source flow/route_repair.tcl
open_design $::env(DB) 0
lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set report $out/reports/route_repair_demo.drc.rpt
file copy -force $::env(REPORT) $report
set count [llength [read_markers $report]]
puts "route_repair_demo: $count markers in $::env(REPORT)"
set left [repair_markers route $report $count]
puts "route_repair_demo: $left markers left"
write_db $::env(OUT)
if {$left > 0} {
  error "route_repair_demo: $left markers left; see $report"
}
