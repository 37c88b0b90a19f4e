# ---------------------------------------------------------------------------
# cts_finish.tcl : constraints with the built tree, timing repair and the stage's database
# ---------------------------------------------------------------------------
# Sourced at the end of cts.tcl (lane) and cts_top.tcl (top), once their trees are built.

# ===========================================================================
# Constraints with the tree
# ===========================================================================
# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew > $out/reports/cts.skew.txt
foreach clock [all_clocks] {
  foreach corner $flow(corners) {
    puts [format "cts: %s mean register arrival at %s %.1f ps" [get_full_name $clock] $corner \
      [mean_clock_arrival [get_full_name $clock] $corner]]
  }
}

# ===========================================================================
# Timing repair
# ===========================================================================
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin(cts) -repair_tns 100 -max_utilization $place(max_util,$level)
repair_timing -hold -setup_margin $margin(cts) -hold_margin $cts(hold_margin_ps,$level) \
  -max_utilization $place(max_util,$level)
vt_cap $tech(slvt_cap_pct)
detailed_placement
mirror_cells
check_placement
global_connect

# ===========================================================================
# Reports and database
# ===========================================================================
estimate_parasitics -placement
stage_report cts
picture cts
write_db $out/cts.odb
