// ---------------------------------------------------------------------------
// ctb_lane_packer.sv : code accumulator and 64-bit word emission
// ---------------------------------------------------------------------------
module ctb_lane_packer
  import ctb_pkg::*;
(
  input  logic                 clk_pipe,
  input  logic                 rst_n,
  input  logic                 room,
  input  logic                 l7_valid,
  input  logic                 l7_last,
  input  logic [CODE_LIMIT-1:0] l7_code,
  input  logic [5:0]           l7_length,
  output logic                 busy,
  output logic                 push_first,
  output logic                 push_second,
  output logic [WORD_BITS-1:0] word_first,
  output logic                 word_first_last,
  output logic [WORD_BITS-1:0] word_second
);

  localparam int SPILL_BITS = ACCUMULATOR_BITS - WORD_BITS;

  // The accumulator holds the row's stream MSB first from its top bit, fill bits
  // of it. A full top word leaves at the next step. After a row's last code
  // the rest leaves as one or two words, padded with zeros. empty marks an
  // accumulator whose content is stale, which spares it a reset.
  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [6:0]                  fill;
  logic                        row_end;
  logic                        empty;

  logic                        emit_first;
  logic                        emit_second;
  logic [5:0]                  base;
  logic [ACCUMULATOR_BITS-1:0] kept;
  logic [ACCUMULATOR_BITS-1:0] placed;
  logic [6:0]                  fill_next;

  assign emit_first  = fill[6] | row_end;
  assign emit_second = row_end & fill[6] & (fill[5:0] != 6'd0);

  // A word to emit keeps the lane busy, so room alone decides the step
  assign busy            = emit_first;
  assign push_first      = room & emit_first;
  assign push_second     = room & emit_second;
  assign word_first      = accumulator[ACCUMULATOR_BITS-1:SPILL_BITS];
  assign word_first_last = row_end & ~emit_second;
  assign word_second     = {accumulator[SPILL_BITS-1:0], {(WORD_BITS - SPILL_BITS){1'b0}}};

  // Append
  assign base = row_end ? 6'd0 : fill[5:0];

  always_comb begin
    if (row_end || empty) begin
      kept = '0;
    end else if (fill[6]) begin
      kept = {accumulator[SPILL_BITS-1:0], {WORD_BITS{1'b0}}};
    end else begin
      kept = accumulator;
    end
  end

  assign placed    = {l7_code, {(ACCUMULATOR_BITS - CODE_LIMIT){1'b0}}} >> base;
  assign fill_next = {1'b0, base} + (l7_valid ? {1'b0, l7_length} : 7'd0);

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      fill    <= '0;
      row_end <= 1'b0;
      empty   <= 1'b1;
    end else begin
      fill    <= fill_next;
      row_end <= l7_valid & l7_last;
      empty   <= fill_next == 7'd0;
    end
  end

  always_ff @(posedge clk_pipe) begin
    accumulator <= l7_valid ? (kept | placed) : kept;
  end

endmodule
