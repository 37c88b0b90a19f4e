// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : unknown outputs and registers after resets
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_xcheck_tb;

  // Clocks and resets
  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic test_mode  = 1'b1;
  logic running    = 1'b0;

  initial begin
    wait (running);
    forever #0.625 clk_core = ~clk_core;
  end

  initial begin
    wait (running);
    forever #2.5 hclk = ~hclk;
  end

  // Inputs, unknown in the first reset edge and idle afterwards
  logic        sen0_valid;
  logic [31:0] sen0_data;
  logic [3:0]  sen0_keep;
  logic [3:0]  sen0_marks;
  logic        sen1_valid;
  logic [31:0] sen1_data;
  logic [3:0]  sen1_keep;
  logic [3:0]  sen1_marks;
  logic        mac_tready;
  logic [31:0] ptp_time_ns;
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [15:0] scan_in;

  task automatic drive_inputs(logic unknown);
    sen0_valid  = unknown ? 'x : 1'b0;
    sen0_data   = unknown ? 'x : 32'h0;
    sen0_keep   = unknown ? 'x : 4'h0;
    sen0_marks  = unknown ? 'x : 4'h0;
    sen1_valid  = unknown ? 'x : 1'b0;
    sen1_data   = unknown ? 'x : 32'h0;
    sen1_keep   = unknown ? 'x : 4'h0;
    sen1_marks  = unknown ? 'x : 4'h0;
    mac_tready  = unknown ? 'x : 1'b1;
    ptp_time_ns = unknown ? 'x : 32'h0;
    ahb_sel     = unknown ? 'x : 1'b0;
    ahb_addr    = unknown ? 'x : 12'h0;
    ahb_trans   = unknown ? 'x : 2'b00;
    ahb_write   = unknown ? 'x : 1'b0;
    ahb_size    = unknown ? 'x : 3'b010;
    ahb_wdata   = unknown ? 'x : 32'h0;
    ahb_ready   = unknown ? 'x : 1'b1;
    scan_in     = unknown ? 'x : 16'h0;
  endtask

  // Outputs
  logic        sen0_ready;
  logic        sen1_ready;
  logic        mac_tvalid;
  logic [63:0] mac_tdata;
  logic [7:0]  mac_tkeep;
  logic        mac_tlast;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic [15:0] scan_out;

  ctb_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .sen0_valid       (sen0_valid),
    .sen0_ready       (sen0_ready),
    .sen0_data        (sen0_data),
    .sen0_keep        (sen0_keep),
    .sen0_frame_start (sen0_marks[0]),
    .sen0_frame_end   (sen0_marks[1]),
    .sen0_line_end    (sen0_marks[2]),
    .sen0_crc_error   (sen0_marks[3]),
    .sen1_valid       (sen1_valid),
    .sen1_ready       (sen1_ready),
    .sen1_data        (sen1_data),
    .sen1_keep        (sen1_keep),
    .sen1_frame_start (sen1_marks[0]),
    .sen1_frame_end   (sen1_marks[1]),
    .sen1_line_end    (sen1_marks[2]),
    .sen1_crc_error   (sen1_marks[3]),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .ptp_time_ns      (ptp_time_ns),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Every flop of a netlist, from a file that the check writes
`ifdef XCHECK_REGISTERS
  `include "reset_xcheck_registers.svh"
`else
  task automatic sample_registers(string point);
  endtask
`endif

  // ===========================================================================
  // Sampling
  // ===========================================================================
  // Control outputs are sampled on every falling clk_core edge while a window is open
  string window   = "";
  int    unknowns = 0;
  int    samples  = 0;
  int    power_up_unknowns;

  task automatic sample(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20 && window != "power_up")
        $display("XCHECK unknown %s = %b at %0t ps in window %s", name, value, $time, window);
    end
  endtask

  task automatic sample_all();
    samples++;
    sample("sen0_ready",   {15'h0, sen0_ready});
    sample("sen1_ready",   {15'h0, sen1_ready});
    sample("mac_tvalid",   {15'h0, mac_tvalid});
    sample("mac_tlast",    {15'h0, mac_tlast});
    sample("ahb_readyout", {15'h0, ahb_readyout});
    sample("ahb_resp",     {15'h0, ahb_resp});
    // scan_out is left out: in func mode it shows the last flop of a chain, which has no reset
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
  // A sample before the first clock edge shows that the simulation starts unknown. It is reported
  // apart and not counted. The first edge of both clocks comes in test mode, where each reset port
  // drives its domain's reset past the synchroniser, with every other input unknown: a register
  // with a synchronous reset is known after that one edge, and any other register still depends
  // on the unknown state or inputs. After it the resets pass the synchronisers, which need both
  // clocks running during reset, so a held reset is checked only after 16 cycles of its clock,
  // once it has reached every register.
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
    hclk     = 1'b1;
    #0.25;
    sample_registers("reset_edge");
    #0.25;
    clk_core  = 1'b0;
    hclk      = 1'b0;
    test_mode = 1'b0;
    drive_inputs(1'b0);
    running = 1'b1;

    repeat (64) @(posedge clk_core);
    check("both_resets_held", 32);
    @(negedge clk_core);
    sample_registers("reset_end");
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    check("after_both_resets", 400);

    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    check("core_reset_held", 32);
    rst_core_n = 1'b1;
    check("after_core_reset", 200);

    hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    check("hclk_reset_held", 32);
    hresetn = 1'b1;
    check("after_hclk_reset", 200);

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
