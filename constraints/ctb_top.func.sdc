# ---------------------------------------------------------------------------
# ctb_top.func.sdc : top level constraints, functional mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF, as the kit's Liberty.

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name hclk     -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk_core hclk}]

# ===========================================================================
# Derates
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The frame queues have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ===========================================================================
# Mode
# ===========================================================================
# Scan shift and test bypasses are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ===========================================================================
# Ports
# ===========================================================================
# The hand-off timing views are written without port drivers, which write_timing_model would count
# into every arc; the chip's own drivers stand in for them.
if {![info exists ::writing_timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# Sensor streams, west edge
set sensor_inputs [get_ports {sen*_valid sen*_data* sen*_keep* sen*_frame_start sen*_frame_end sen*_line_end sen*_crc_error}]
set_input_delay  {*}$core -max 550 $sensor_inputs
set_input_delay  {*}$core -min 0   $sensor_inputs
set_output_delay {*}$core -max 550 [get_ports sen*_ready]
set_output_delay {*}$core -min 0   [get_ports sen*_ready]

# gPTP time, south edge
set_input_delay  {*}$core -max 500 [get_ports ptp_time_ns*]
set_input_delay  {*}$core -min 0   [get_ports ptp_time_ns*]

# MAC stream, east edge
set mac_outputs [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast}]
set_input_delay  {*}$core -max 600 [get_ports mac_tready]
set_input_delay  {*}$core -min 0   [get_ports mac_tready]
set_output_delay {*}$core -max 600 $mac_outputs
set_output_delay {*}$core -min 0   $mac_outputs

# AHB-Lite on hclk, south edge
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay  {*}$fabric -max 2000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# Scan ports
# The chains are read only in shift mode; here they take the MAC's budget on their own clock.
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set chain_inputs  [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set chain_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay  {*}$core   -max 600 $chain_inputs
set_input_delay  {*}$core   -min 0   $chain_inputs
set_output_delay {*}$core   -max 600 $chain_outputs
set_output_delay {*}$core   -min 0   $chain_outputs
set_input_delay  {*}$fabric -max 600 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 600 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# ===========================================================================
# Crossings and asynchronous inputs
# ===========================================================================
# Crossing endpoints
set core_crossings   [get_pins {u_regs.u_request_sync.stage1*/D u_regs.access_*/D}]
set fabric_crossings [get_pins {u_ahb_bridge.u_sync.stage1*/D u_ahb_bridge.ahb_rdata*/D}]

# clk_core and hclk are asynchronous. A crossing ends at a ctb_sync first stage or at a register that
# captures handshake data, held from one edge of its clock before capture to one edge after (crossing
# proof), so it is bounded to one core cycle with no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_crossings
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $core_crossings
set_false_path -hold -from [get_clocks clk_core] -to $fabric_crossings
set_false_path -hold -from [get_clocks hclk] -to $core_crossings

# Reset synchroniser inputs
set reset_synchronisers [get_pins {u_core_reset.u_sync.stage1*/D u_ahb_reset.u_sync.stage1*/D}]

# The reset ports are asynchronous and enter their ctb_reset_sync synchronisers only, bounded the same way
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}] -to $reset_synchronisers
set_false_path -hold -from [get_ports {rst_core_n hresetn}] -to $reset_synchronisers
