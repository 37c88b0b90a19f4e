// ---------------------------------------------------------------------------
// reset_xcheck_lane_tb.sv : unknown outputs and registers after lane resets
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_xcheck_lane_tb;

  // Clock and reset
  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;
  logic running    = 1'b0;

  initial begin
    wait (running);
    forever #0.625 clk_core = ~clk_core;
  end

  // Inputs, unknown in the first reset edge and idle afterwards
  logic        px_valid;
  logic [11:0] px_data;
  logic        px_last;
  logic        px_image_last;
  logic        cw_ready;
  logic        test_mode;
  logic [1:0]  scan_in;

  task automatic drive_inputs(logic unknown);
    px_valid      = unknown ? 'x : 1'b0;
    px_data       = unknown ? 'x : 12'h0;
    px_last       = unknown ? 'x : 1'b0;
    px_image_last = unknown ? 'x : 1'b0;
    cw_ready      = unknown ? 'x : 1'b1;
    test_mode     = unknown ? 'x : 1'b0;
    scan_in       = unknown ? 'x : 2'b00;
  endtask

  // Outputs
  logic        px_ready;
  logic        cw_valid;
  logic [63:0] cw_data;
  logic        cw_last;
  logic [1:0]  scan_out;

  ctb_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .px_image_last (px_image_last),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .cw_last       (cw_last),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every flop of the netlist, from a file that the check writes
`ifdef XCHECK_REGISTERS
  `include "reset_xcheck_registers.svh"
`else
  task automatic sample_registers(string point);
  endtask
`endif

  // ===========================================================================
  // Sampling
  // ===========================================================================
  // Control outputs are sampled on every falling clk_core edge while a window is open. cw_data and
  // cw_last are left out: they hold data from registers without reset, and only count with cw_valid.
  string window   = "";
  int    unknowns = 0;
  int    samples  = 0;
  int    power_up_unknowns;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20 && window != "power_up")
        $display("XCHECK unknown %s = %b at %0t ps in window %s", name, value, $time, window);
    end
  endtask

  task automatic sample_all();
    samples++;
    sample("px_ready", px_ready);
    sample("cw_valid", cw_valid);
  endtask

  always @(negedge clk_core) begin
    if (window != "")
      sample_all();
  end

  task automatic check(string name, int cycles);
    int earlier;
    earlier = unknowns;
    window = name;
    repeat (cycles) @(posedge clk_core);
    window = "";
    $display("XCHECK window %s: %0d unknown samples", name, unknowns - earlier);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  // The lane's reset is synchronous and comes from the top's synchroniser, so it reaches every
  // register at the first edge. That edge comes with every other input unknown, test_mode too,
  // since it does not act on the lane's reset.
  initial begin
    drive_inputs(1'b1);
    #0.1;
    window = "power_up";
    sample_all();
    sample_registers("power_up");
    window = "";
    power_up_unknowns = unknowns;
    unknowns = 0;
    samples  = 0;
    $display("XCHECK window power_up: %0d unknown samples", power_up_unknowns);
    #0.4;
    clk_core = 1'b1;
    #0.25;
    sample_registers("reset_edge");
    #0.25;
    clk_core = 1'b0;
    drive_inputs(1'b0);
    running = 1'b1;

    repeat (4) @(posedge clk_core);
    check("reset_held", 32);
    @(negedge clk_core);
    sample_registers("reset_end");
    rst_core_n = 1'b1;
    check("after_reset", 400);

    rst_core_n = 1'b0;
    repeat (1) @(posedge clk_core);
    check("second_reset_held", 32);
    rst_core_n = 1'b1;
    check("after_second_reset", 200);

    $display("XCHECK power_up unknowns %0d", power_up_unknowns);
    $display("XCHECK samples %0d unknowns %0d", samples, unknowns);
    $display("XCHECK DONE");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK watchdog expired");
    $finish;
  end

endmodule
