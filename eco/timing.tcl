# ---------------------------------------------------------------------------
# timing.tcl : slack of a routed top in one mode at one corner, before and after the ECO
# ---------------------------------------------------------------------------
# One corner and one mode a session, on that corner's extraction, as sign-off times it. Run on
# release 1.1's final top (DIR=build/ctb_top) and on the ECO'd top (DIR=build/ctb_top_eco). Besides
# the worst setup and hold slack it reports the paths into the 128 image counter bits, and on the
# ECO'd top the clear's paths through the patch's OAI22 gates (DR-27) and the read data bits 0 and 1.
set ::clock_tree_built 1
source flow/open.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set dir    $::env(DIR)
set flow(corners) [list $corner]
set out $dir
open_design $dir/final.odb 0
read_spef $dir/final.$corner.spef
read_sdc constraints/ctb_top.$mode.sdc

# Worst slack over every path group, in ps
proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    error "timing: no path for $args"
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

set counters [get_pins -of_objects [get_cells u_frame_arbiter.images_*] -filter "direction == input && name == D"]
set read_data [get_pins -of_objects [get_cells {u_regs.xfer_rdata?0?$* u_regs.xfer_rdata?1?$*}] -filter "name == D"]
set figures [list \
  setup  [worst -path_delay max] \
  hold   [worst -path_delay min] \
  counters_setup [worst -path_delay max -to $counters] \
  counters_hold  [worst -path_delay min -to $counters] \
  read_data_setup [worst -path_delay max -to $read_data] \
  read_data_hold  [worst -path_delay min -to $read_data]]
set clear_nets [get_nets -quiet eco_images_*_clear_or_reset]
if {[llength $clear_nets] > 0} {
  lappend figures clear_setup [worst -path_delay max -through $clear_nets] \
                  clear_hold  [worst -path_delay min -through $clear_nets]
  report_checks -path_delay max -through $clear_nets -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $dir/reports/clear_path.$mode.$corner.max.txt
  report_checks -path_delay min -through $clear_nets -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $dir/reports/clear_path.$mode.$corner.min.txt
}
set file [open $dir/reports/timing.$mode.$corner.txt w]
puts $file "# eco/timing.tcl on $dir/final.odb, mode $mode, corner $corner, slack in ps"
foreach {key value} $figures {
  puts $file [format "%-16s %s" $key $value]
}
close $file
puts "timing $dir $mode $corner: $figures"
