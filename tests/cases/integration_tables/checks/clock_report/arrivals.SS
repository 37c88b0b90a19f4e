spare 2
period clk_core 1250.000000
period hclk 5000.000000
SS clk_core register {u_regs.slot[0]$_DFF_P_/CLK} 400.0
SS clk_core register u_frame_arbiter.grant/CLK 440.0
SS clk_core register {u_lane0/u_coder.error[3]$_DFF_P_/CLK} 410.0
SS clk_core register {u_lane1/u_coder.error[3]$_DFF_P_/CLK} 420.0
SS clk_core register {u_lane2/u_coder.error[3]$_DFF_P_/CLK} 430.0
SS clk_core register {u_lane3/u_coder.error[3]$_DFF_P_/CLK} 450.0
SS clk_core sram:fakeram7_256x256 {g_stream[0].u_frame_builder.u_queue.u_ram/clk} 370.0
SS clk_core sram:fakeram7_256x256 {g_stream[1].u_frame_builder.u_queue.u_ram/clk} 330.0
SS clk_core sram:fakeram7_2048x39 u_lane0/u_line_buffer.u_ram/clk 490.0
SS clk_core sram:fakeregfile_128x64 u_lane1/u_context_table.u_regfile/clk 480.0
SS hclk register {u_ahb_bridge.xfer_address[5]$_DFFE_PP_/CLK} 90.0
SS hclk register u_ahb_reset.u_sync.stage1/CLK 94.0
