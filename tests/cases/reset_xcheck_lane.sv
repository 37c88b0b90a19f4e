// ---------------------------------------------------------------------------
// reset_xcheck_lane.sv : stand-in lane RTL for the reset check tests
// ---------------------------------------------------------------------------
module ctb_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [11:0] px_data,
  input  logic        px_last,
  input  logic        px_image_last,
  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [63:0] cw_data,
  output logic        cw_last,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic ready;
  logic parity;
  logic pixel;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready  <= 1'b0;
      parity <= 1'b0;
    end else begin
      ready  <= 1'b1;
      parity <= parity ^ px_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pixel <= px_data[0];
  end

  assign px_ready = ready;
  assign cw_valid = 1'b0;
  assign cw_data  = {63'h0, pixel};
  assign cw_last  = 1'b0;
  assign scan_out = {1'b0, parity};

endmodule
