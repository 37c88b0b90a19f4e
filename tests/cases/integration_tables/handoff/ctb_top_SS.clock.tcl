# ctb_top_SS.clock.tcl : mean register clock arrival, written by flow/views.tcl
set register_arrival(clk_core,SS) 405.00
set register_arrival(hclk,SS) 80.00
