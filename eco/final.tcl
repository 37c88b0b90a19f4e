# ---------------------------------------------------------------------------
# final.tcl : the ECO'd top's database, netlist, parasitics and timing
# ---------------------------------------------------------------------------
# Reads the spliced DEF (eco/splice.py): release 1.1's top with the patch and the changed nets'
# new wiring. Fill stands as in release 1.1, so none is placed. The spare logic cells that the patch
# left unused keep dont_touch (DR-21) and locked cells their status, which the DEF does not carry
# (eco/patch.tcl writes them). Then as the flow's final stage:
# database, DEF, netlist, one extraction written for each corner, and timing at SS, TT and FF in
# both modes.
set ::clock_tree_built 1
source flow/open.tcl
set out build/ctb_top_eco
file mkdir $out/reports

read_views
read_physical
read_def $out/eco.def
source flow/layer_rc.tcl
set_dont_use $::tech(dont_use)
set block [ord::get_db_block]

# Placement status and dont_touch as the patched database had them (eco/patch.tcl): the spare logic
# cells that the patch left unused keep dont_touch, and locked cells stay locked
set restored 0
proc inst_state {name status dont_touch} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "final: instance $name of the patched database is not in the DEF"
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
  incr ::restored
}
proc net_state {name dont_touch} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "final: net $name of the patched database is not in the DEF"
  }
  $net setDoNotTouch $dont_touch
  incr ::restored
}
source $out/odb_state.tcl
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\w+_\d+$} [$inst getName]] && [$inst isDoNotTouch]} {
    incr kept
  }
}
puts "final: $restored placement states and dont_touch flags restored; $kept spare cells keep dont_touch"
check_placement

# ===========================================================================
# Database, layout and netlist
# ===========================================================================
set fillers {}
foreach cell $tech(fill) {
  foreach vt {R L SL} {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fillers $tech(tap)] $out/final.v

# ===========================================================================
# Parasitics and timing
# ===========================================================================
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
