# ctb_top_TT.clock.tcl : mean register clock arrival, written by flow/views.tcl
set register_arrival(clk_core,TT) 305.00
set register_arrival(hclk,TT) 58.50
