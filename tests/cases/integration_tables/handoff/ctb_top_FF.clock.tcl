# ctb_top_FF.clock.tcl : mean register clock arrival, written by flow/views.tcl
set register_arrival(clk_core,FF) 233.00
set register_arrival(hclk,FF) 43.50
