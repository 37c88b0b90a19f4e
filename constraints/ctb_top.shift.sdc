# ---------------------------------------------------------------------------
# ctb_top.shift.sdc : top level constraints, scan shift mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF, as the kit's Liberty.

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk     -period 10000 [get_ports hclk]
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
# Scan shift: every flop takes its scan input, clock gates open, test bypasses on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts and applies them in capture only. Through the
# test bypass of ctb_reset_sync the reset ports would otherwise reach 1,035 registers in this mode.
set_case_analysis 1 [get_ports {rst_core_n hresetn}]

# ===========================================================================
# Ports
# ===========================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# Tester budget on clk_core
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs   [get_ports {sen*_valid sen*_data* sen*_keep* sen*_frame_start sen*_frame_end sen*_line_end
                              sen*_crc_error ptp_time_ns* mac_tready}]
set core_outputs  [get_ports {sen*_ready mac_tvalid mac_tdata* mac_tkeep* mac_tlast}]
lappend core_inputs  {*}[get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
lappend core_outputs {*}[get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Tester budget on hclk
set fabric_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready scan_in[15]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[15]}]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ===========================================================================
# Crossings and asynchronous inputs
# ===========================================================================
# Crossing endpoints
set core_crossings   [get_pins {u_regs.u_request_sync.stage1*/D u_regs.access_*/D}]
set fabric_crossings [get_pins {u_ahb_bridge.u_sync.stage1*/D u_ahb_bridge.ahb_rdata*/D}]

# clk_core and hclk are asynchronous. A crossing ends at a ctb_sync first stage or at a register that
# captures handshake data, held from one edge of its clock before capture to one edge after (crossing
# proof), so it is bounded to 1250 ps with no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_crossings
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $core_crossings
set_false_path -hold -from [get_clocks clk_core] -to $fabric_crossings
set_false_path -hold -from [get_clocks hclk] -to $core_crossings
