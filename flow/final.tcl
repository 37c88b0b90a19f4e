# ---------------------------------------------------------------------------
# final.tcl : fill, final database, netlist, parasitics, timing
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/open.tcl
open_design $out/eco.odb 0

# ===========================================================================
# Fill
# ===========================================================================
# Filler cells only: stock blocks of the kit carry no decap, and the kit's decks are held to theirs.
# Each Vt's cells need fillers of their own implant beside them.
set fillers {}
foreach cell $tech(fill) {
  foreach vt {R L SL} {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement

# ===========================================================================
# Database, layout and netlist
# ===========================================================================
# Written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fillers $tech(tap)] $out/final.v

# ===========================================================================
# Parasitics and timing
# ===========================================================================
# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction;
# each corner reads its own.
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
foreach corner $tech(corners) {
  write_spef $out/final.$corner.spef
}
foreach corner $flow(corners) {
  read_spef -corner $corner $out/final.$corner.spef
}
read_constraints
stage_report final
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out/reports/final.setup_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out/reports/final.hold_FF.txt
report_clock_skew > $out/reports/final.skew.txt
report_parasitic_annotation -report_unannotated > $out/reports/final.annotation.txt
