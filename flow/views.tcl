# ---------------------------------------------------------------------------
# views.tcl : abstract and timing view of a level, one corner a session
# ---------------------------------------------------------------------------
# With several corners loaded, every view would get the slow corner's clock-to-output. The SDC is
# read without port drivers, which write_timing_model would count into every arc.
set writing_timing_views 1
set corner $::env(CORNER)
set source $::env(SOURCE)
set views  $::env(VIEWS)
set routed [string match *final.odb $source]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/open.tcl
set flow(corners) [list $corner]
open_design $source 0
file mkdir $views

# A routed level brings its extraction and its clock tree; a placed one only estimates
if {$routed} {
  read_spef $out/final.$corner.spef
} else {
  estimate_parasitics -placement
}
read_constraints
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The registers' mean clock arrival behind each clock port, which the top's tree is
# balanced to. The view's max_clock_tree_path is the latest sink, an SRAM, 55 ps after the lane's
# registers. The port gets the driver of the level's own timing runs, whose delay is taken off with
# the earliest arrival at the port's loads, since in the top a clock buffer stands in front of the pin.
set clock_file [open $views/${level}_$corner.clock.tcl w]
puts $clock_file "# ${level}_$corner.clock.tcl : mean register clock arrival, written by flow/views.tcl"
foreach clock [all_clocks] {
  set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin direction] ne "input"} continue
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend loads [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $loads]} {
    error "views: no clock arrival behind [get_full_name $port]"
  }
  puts $clock_file [format "set register_arrival(%s,%s) %.2f" [get_full_name $clock] $corner \
    [expr {[mean_clock_arrival [get_full_name $clock] $corner] - [tcl::mathfunc::min {*}$loads]}]]
}
close $clock_file
if {$corner eq $flow(setup_corner)} {
  write_abstract_lef $views/$level.lef
}
