# ---------------------------------------------------------------------------
# ctb_top.func.SS.sdc : hand-off constraints, SS corner
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers. Every port delay below is its budget
# moved by the clock arrival at the register nearest that mean.
#
# Clock      Mean arrival    Early     Late  Reference register clock pin
# clk_core        420.000  402.000  438.000  u_regs.slot[0]$_DFF_P_/CLK
# hclk             92.000   90.500   93.500  u_ahb_bridge.xfer_address[5]$_DFFE_PP_/CLK

set_units -time ps -capacitance fF

create_clock -name clk_core -period 1250 [get_ports {clk_core}]
create_clock -name hclk -period 5000 [get_ports {hclk}]

set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

# Sensor streams, west edge
# clk_core budget 550 ps, late arrival 438.000 ps
set_input_delay -clock clk_core -max 988.000 [get_ports {sen0_crc_error sen0_data[*] sen0_frame_end \
    sen0_frame_start sen0_keep[*] sen0_line_end sen0_valid sen1_crc_error sen1_data[*] sen1_frame_end sen1_frame_start sen1_keep[*] sen1_line_end sen1_valid}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_input_delay -clock clk_core -min 402.000 [get_ports {sen0_crc_error sen0_data[*] sen0_frame_end \
    sen0_frame_start sen0_keep[*] sen0_line_end sen0_valid sen1_crc_error sen1_data[*] sen1_frame_end sen1_frame_start sen1_keep[*] sen1_line_end sen1_valid}]
# clk_core budget 550 ps, late arrival 438.000 ps
set_output_delay -clock clk_core -max 112.000 [get_ports {sen0_ready sen1_ready}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_output_delay -clock clk_core -min -402.000 [get_ports {sen0_ready sen1_ready}]

# clk_core budget 500 ps, late arrival 438.000 ps
set_input_delay -clock clk_core -max 938.000 [get_ports {ptp_time_ns[*]}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_input_delay -clock clk_core -min 402.000 [get_ports {ptp_time_ns[*]}]

# clk_core budget 600 ps, late arrival 438.000 ps
set_input_delay -clock clk_core -max 1038.000 [get_ports {mac_tready}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_input_delay -clock clk_core -min 402.000 [get_ports {mac_tready}]
# clk_core budget 600 ps, late arrival 438.000 ps
set_output_delay -clock clk_core -max 162.000 [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tvalid}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_output_delay -clock clk_core -min -402.000 [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tvalid}]

# hclk budget 2000 ps, late arrival 93.500 ps
set_input_delay -clock hclk -max 2093.500 [get_ports {ahb_addr[*] ahb_ready ahb_sel ahb_size[*] \
    ahb_trans[*] ahb_wdata[*] ahb_write}]
# hclk budget 0 ps, early arrival 90.500 ps
set_input_delay -clock hclk -min 90.500 [get_ports {ahb_addr[*] ahb_ready ahb_sel ahb_size[*] \
    ahb_trans[*] ahb_wdata[*] ahb_write}]
# hclk budget 2000 ps, late arrival 93.500 ps
set_output_delay -clock hclk -max 1906.500 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
# hclk budget 0 ps, early arrival 90.500 ps
set_output_delay -clock hclk -min -90.500 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]

# clk_core budget 600 ps, late arrival 438.000 ps
set_input_delay -clock clk_core -max 1038.000 [get_ports {scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_input_delay -clock clk_core -min 402.000 [get_ports {scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
# clk_core budget 600 ps, late arrival 438.000 ps
set_output_delay -clock clk_core -max 162.000 [get_ports {scan_out[0] scan_out[1] scan_out[2] \
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
# clk_core budget 0 ps, early arrival 402.000 ps
set_output_delay -clock clk_core -min -402.000 [get_ports {scan_out[0] scan_out[1] scan_out[2] \
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
# hclk budget 600 ps, late arrival 93.500 ps
set_input_delay -clock hclk -max 693.500 [get_ports {scan_in[15]}]
# hclk budget 0 ps, early arrival 90.500 ps
set_input_delay -clock hclk -min 90.500 [get_ports {scan_in[15]}]
# hclk budget 600 ps, late arrival 93.500 ps
set_output_delay -clock hclk -max 506.500 [get_ports {scan_out[15]}]
# hclk budget 0 ps, early arrival 90.500 ps
set_output_delay -clock hclk -min -90.500 [get_ports {scan_out[15]}]

set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_core}] -to [get_pins {u_ahb_bridge.u_sync.stage1[0]$_DFF_P_/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {hresetn rst_core_n}] -to [get_pins \
    {u_ahb_reset.u_sync.stage1$_DFF_P_/D u_core_reset.u_sync.stage1$_DFF_P_/D}]
set_false_path -hold -from [get_ports {hresetn rst_core_n}] -to [get_pins {u_core_reset.u_sync.stage1$_DFF_P_/D}]
