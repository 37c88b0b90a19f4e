// ---------------------------------------------------------------------------
// ctb_crossing_formal.sv : AHB bridge and register file on two clocks
// ---------------------------------------------------------------------------
module ctb_crossing_formal #(
  parameter int CORE_EDGES = 3
) (
  input logic        clk_core,
  input logic        hclk,
  input logic        rst_core_n,
  input logic        hresetn,

  input logic        ahb_sel,
  input logic [11:0] ahb_addr,
  input logic [1:0]  ahb_trans,
  input logic        ahb_write,
  input logic [2:0]  ahb_size,
  input logic [31:0] ahb_wdata,
  input logic        ahb_ready,

  input logic [63:0] images_sent,
  input logic [63:0] images_aborted,
  input logic [1:0]  snapshot_take,
  input logic [1:0]  image_open,
  input logic [1:0]  image_slot
);

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // Both clocks are free inputs of the global step. hclk rises only after at least CORE_EDGES rising
  // clk_core edges that fall strictly between two of its own; 3 stands for 200 MHz against 800 MHz
  // at any phase. Edges of both clocks may fall in one step.
  reg       core_last  = 1'b0;
  reg       hclk_last  = 1'b0;
  reg [3:0] core_edges = 4'd0;
  reg [2:0] core_count = 3'd0;
  reg [2:0] hclk_count = 3'd0;

  wire core_rise = clk_core & ~core_last;
  wire hclk_rise = hclk & ~hclk_last;

  always @($global_clock) begin
    core_last <= clk_core;
    hclk_last <= hclk;
    if (hclk_rise) begin
      core_edges <= 4'd0;
    end else if (core_rise && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
    if (core_rise && core_count != 3'd7) begin
      core_count <= core_count + 3'd1;
    end
    if (hclk_rise && hclk_count != 3'd7) begin
      hclk_count <= hclk_count + 3'd1;
    end
  end

  always @* begin
    if (hclk_rise && hclk_count != 3'd0) begin
      assume (core_edges >= CORE_EDGES);
    end
  end

  // Power-up: both resets held until each clock has had three rising edges, so that both
  // synchronisers have passed the reset on. Afterwards either reset may come and go at any time.
  always @* begin
    if (core_count < 3'd3 || hclk_count < 3'd3) begin
      assume (!rst_core_n && !hresetn);
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  wire        rst_n;
  wire        hrst_n;
  wire        xfer_request;
  wire [9:0]  xfer_address;
  wire        xfer_write;
  wire [31:0] xfer_wdata;
  wire        xfer_acknowledge;
  wire        xfer_available;
  wire [31:0] xfer_rdata;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [31:0] ahb_rdata;

  ctb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (rst_n)
  );

  ctb_reset_sync u_ahb_reset (
    .clk        (hclk),
    .rst_port_n (hresetn),
    .test_mode  (1'b0),
    .rst_n      (hrst_n)
  );

  ctb_ahb_bridge u_ahb_bridge (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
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
    .xfer_request     (xfer_request),
    .xfer_address     (xfer_address),
    .xfer_write       (xfer_write),
    .xfer_wdata       (xfer_wdata),
    .xfer_acknowledge (xfer_acknowledge),
    .xfer_available   (xfer_available),
    .xfer_rdata       (xfer_rdata)
  );

  ctb_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .xfer_request     (xfer_request),
    .xfer_address     (xfer_address),
    .xfer_write       (xfer_write),
    .xfer_wdata       (xfer_wdata),
    .xfer_acknowledge (xfer_acknowledge),
    .xfer_available   (xfer_available),
    .xfer_rdata       (xfer_rdata),
    .images_sent      (images_sent),
    .images_aborted   (images_aborted),
    .snapshot_take    (snapshot_take),
    .image_open       (image_open),
    .image_slot       (image_slot)
  );

  // ===========================================================================
  // Reach
  // ===========================================================================
  // Transfers that end with the register file's acknowledge, so with both captures checked: one
  // after power-up, and one after a reset of each domain alone that cut a transfer short.
  reg       request_last    = 1'b0;
  reg [1:0] completed       = 2'd0;
  reg       core_cut        = 1'b0;
  reg       fabric_cut      = 1'b0;
  reg       core_cut_done   = 1'b0;
  reg       fabric_cut_done = 1'b0;

  wire handshake_end = request_last & ~xfer_request & xfer_acknowledge;

  always @($global_clock) begin
    request_last <= xfer_request;
    if (handshake_end && completed != 2'd3) begin
      completed <= completed + 2'd1;
    end
    if (!rst_core_n && xfer_request && completed != 2'd0) begin
      core_cut <= 1'b1;
    end
    if (!hresetn && xfer_request && completed != 2'd0) begin
      fabric_cut <= 1'b1;
    end
    if (handshake_end && core_cut) begin
      core_cut_done <= 1'b1;
    end
    if (handshake_end && fabric_cut) begin
      fabric_cut_done <= 1'b1;
    end
  end

  always @* begin
    cover (completed == 2'd2);
    cover (core_cut_done);
    cover (fabric_cut_done);
  end

endmodule
