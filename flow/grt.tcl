# ---------------------------------------------------------------------------
# grt.tcl : global route, antennas, repair on route estimates
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/open.tcl
open_design $out/cts.odb

lassign $layers($level,signal) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $cts(clock_bottom_layer)-$top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $grt(adjustment) {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Global route with its total overflow, read from the router's final congestion table
proc route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "grt: no congestion table in the router's output"
  }
  return $overflow
}

# Nets of the data input ports: each port's own net and, where the port drives a buffer, that
# buffer's output net
proc input_port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [[$output getNet] getName]
        }
      }
    }
  }
  if {![llength $nets]} {
    error "grt: no input port nets found"
  }
  return $nets
}

# ===========================================================================
# Global route
# ===========================================================================
set overflow [route_overflow -congestion_iterations $grt(congestion_iterations) -allow_congestion -verbose \
  -congestion_report_file $out/reports/grt.congestion.rpt]
puts "grt: overflow $overflow after the first route"

# The router's markers of overflowing cells are in the congestion report
if {$overflow > 0} {
  write_db $out/grt_failed.odb
  error "grt: overflow $overflow; see $out/reports/grt.congestion.rpt"
}

# ===========================================================================
# Repair on route estimates
# ===========================================================================
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt(setup_margin_ps) -repair_tns 100 -max_utilization $place(max_util,$level)
repair_timing -hold -setup_margin $grt(setup_margin_ps) -hold_margin $cts(hold_margin_ps,$level) \
  -max_utilization $place(max_util,$level)

# Hold on the top's input ports. The estimate reads the long nets from the ports and their buffers
# slower than extraction does: in run R15 the net from scan_in[8]'s buffer on the south edge to the
# head of chain 8 read 35.4 ps against 14.4 ps extracted, and that path, +20.8 ps here, missed hold
# by 4.9 ps after detailed route (the other scan ports lost 4 to 15 ps, data ports up to 10). A
# second hold repair counts the early delay of those nets at the extracted share of that net, and the
# SDC is then read again. The lane's ports are driven by the top and get no such repair.
set port_net_early_derate [dict get {ctb_lane 1.0 ctb_top 0.4} $level]
if {$port_net_early_derate < 1.0} {
  set port_nets [input_port_nets]
  set_timing_derate -early -data -net_delay $port_net_early_derate [get_nets $port_nets]
  puts [format "grt: hold repair with the early delay of %d input port nets at %.2f, worst hold %.1f ps" \
    [llength $port_nets] $port_net_early_derate [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
  repair_timing -hold -setup_margin $grt(setup_margin_ps) -hold_margin $cts(hold_margin_ps,$level) \
    -max_utilization $place(max_util,$level)
  unset_timing_derate
  read_constraints
}
vt_cap $tech(slvt_cap_pct)

global_route -start_incremental
detailed_placement
mirror_cells
set overflow [route_overflow -end_incremental -allow_congestion -verbose]
puts "grt: overflow $overflow after repair"

# ===========================================================================
# Antennas
# ===========================================================================
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  set antenna_nets [check_antennas]
}
check_placement
global_connect

# ===========================================================================
# Reports and database
# ===========================================================================
estimate_parasitics -global_routing
stage_report grt [list overflow $overflow antenna_nets $antenna_nets]
picture grt
write_db $out/grt.odb
if {$overflow > 0} {
  error "grt: overflow $overflow after repair"
}
