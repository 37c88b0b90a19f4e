// ---------------------------------------------------------------------------
// ctb_lane_coder.sv : length-limited Golomb-Rice code
// ---------------------------------------------------------------------------
module ctb_lane_coder
  import ctb_pkg::*;
(
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic                  l6_valid,
  input  logic                  l6_last,
  input  logic [3:0]            l6_k,
  input  logic [PIXEL_BITS-1:0] l6_mapped_error,
  input  logic [PIXEL_BITS-1:0] l6_mapped_error_less1,
  output logic                  l7_valid,
  output logic                  l7_last,
  output logic [CODE_LIMIT-1:0] l7_code,
  output logic [5:0]            l7_length
);

  // The code leaves MSB-aligned in CODE_LIMIT bits. The marker bit and the k low
  // bits of MErrval are moved down by the q leading zeros.
  logic [PIXEL_BITS-1:0] quotient;
  logic                  escape;
  logic [PIXEL_BITS-1:0] remainder;
  logic [CODE_LIMIT-1:0] aligned;
  logic [CODE_LIMIT-1:0] code;
  logic [5:0]            length;

  assign quotient  = l6_mapped_error >> l6_k;
  assign escape    = quotient >= PIXEL_BITS'(ESCAPE_ZEROS);
  assign remainder = l6_mapped_error << (4'(PIXEL_BITS) - l6_k);
  assign aligned   = {1'b1, remainder, {(CODE_LIMIT - PIXEL_BITS - 1){1'b0}}} >> quotient[5:0];

  always_comb begin
    if (escape) begin
      code   = {{ESCAPE_ZEROS{1'b0}}, 1'b1, l6_mapped_error_less1};
      length = 6'(CODE_LIMIT);
    end else begin
      code   = aligned;
      length = quotient[5:0] + {2'b00, l6_k} + 6'd1;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      l7_valid <= 1'b0;
    end else begin
      l7_valid <= l6_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    l7_last   <= l6_last;
    l7_code   <= code;
    l7_length <= length;
  end

endmodule
