# ---------------------------------------------------------------------------
# layer_rc.tcl : wire estimates and extraction of one level
# ---------------------------------------------------------------------------
# The estimates use the flow's set_layer_rc values, which open_design applies
set step     $::env(LAYER_RC_STEP)
set database $::env(LAYER_RC_DB)
set prefix   $::env(LAYER_RC_OUT)

if {![file exists $database]} {
  error "missing database $database"
}

# Both databases hold a built tree. With ideal clocks the placement estimate left out every clock net.
set ::clock_tree_built 1
source flow/open.tcl
open_design $database

# ===========================================================================
# Placement and global-route estimates
# ===========================================================================
# Both on the global-route database, whose guides are kept in it, so the two see the same nets
if {$step eq "estimate"} {
  if {![grt::have_routes]} {
    error "$database holds no global routes"
  }
  estimate_parasitics -placement -spef_file $prefix.placement.spef
  estimate_parasitics -global_routing -spef_file $prefix.global_route.spef
}

# ===========================================================================
# Extraction
# ===========================================================================
if {$step eq "extract"} {
  if {![grt::have_detailed_route [ord::get_db_block]]} {
    error "$database is not routed"
  }
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $prefix.extracted.spef
}
puts "layer_rc: $step of $database done"
