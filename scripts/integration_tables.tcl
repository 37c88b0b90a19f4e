# ---------------------------------------------------------------------------
# integration_tables.tcl : top register clock arrival behind a sharp edge
# ---------------------------------------------------------------------------
# The top's final database and extraction at one corner, read as the views stage reads them, without
# port drivers. A clock pin without a driver gets an ideal edge; with the SDC's driver the same
# session gives the reference of the hand-off SDC headers, which scripts/integration_tables.py
# compares with them.
set writing_timing_views 1
set ::clock_tree_built 1
set corner $::env(CORNER)
source flow/open.tcl
set flow(corners) [list $corner]
set_thread_count 1
open_design build/ctb_top/final.odb 0
read_spef $out/final.$corner.spef
read_constraints

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts [format "sharp_edge %s %s %.3f" $name $corner [mean_clock_arrival $name $corner]]
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
  puts [format "port_driver %s %s %.3f" $name $corner [mean_clock_arrival $name $corner]]
}
