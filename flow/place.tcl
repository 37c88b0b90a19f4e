# ---------------------------------------------------------------------------
# place.tcl : placement, scan stitching, design and timing repair
# ---------------------------------------------------------------------------
source flow/open.tcl
source flow/scan.tcl
source flow/spares.tcl
open_design $out/floorplan.odb

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set density $place(density,$level)

# ===========================================================================
# Global placement
# ===========================================================================
# A first pass without the pins places them next to their cells, then the full pass
global_placement -skip_io -density $density -pad_left 1 -pad_right 1
source flow/$level/pins.tcl
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# ===========================================================================
# Scan chains
# ===========================================================================
scan_stitch $scan($level) $scan(band_um)

# ===========================================================================
# Design repair
# ===========================================================================
# scan_en and test_mode are constant in the functional SDC, and the repair commands leave constant
# nets alone; they are freed here so that their ports get buffers and their nets buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 2 [join $tech(tie_low) /]
repair_tie_fanout -separation 2 [join $tech(tie_high) /]

# ===========================================================================
# Spare cells
# ===========================================================================
# After the chains and the tie repair, so that neither takes them; detailed placement legalises them
insert_spares $level

# ===========================================================================
# Detailed placement and timing repair
# ===========================================================================
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin_ps) -repair_tns 100 -max_utilization $place(max_util,$level)
vt_cap $tech(slvt_cap_pct)
detailed_placement
mirror_cells
check_placement

# New buffers and ties join the supply nets
global_connect

# ===========================================================================
# Reports and database
# ===========================================================================
estimate_parasitics -placement
stage_report place
picture place
write_db $out/place.odb
write_verilog $out/place.v
