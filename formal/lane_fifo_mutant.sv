// ---------------------------------------------------------------------------
// lane_fifo_mutant.sv : output FIFO against its mutant, packer-fed
// ---------------------------------------------------------------------------
// The proof script makes u_mutant the mutant after flattening, so both instances are read from the
// same RTL here.
module lane_fifo_mutant #(
  parameter bit FREE_LOW      = 1'b0,
  parameter bit CHECK_OUTPUTS = 1'b1,
  parameter bit CHECK_ENTRY3  = 1'b1
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cw_ready,
  input  logic        emit_first,
  input  logic        emit_second,
  input  logic [63:0] word_first,
  input  logic        word_first_last,
  input  logic [23:0] spill,
  input  logic [39:0] low_free
);

  // ===========================================================================
  // Packer side
  // ===========================================================================
  // The packer's outputs are free in every cycle, within these lines of ctb_lane_packer.sv:
  //   line 45       push_first = room & emit_first
  //   line 46       push_second = room & emit_second
  //   lines 40, 41  emit_first = fill[6] | row_end and emit_second = row_end & fill[6] & ...,
  //                 so emit_second implies emit_first
  //   line 49       word_second = {accumulator[23:0], 40'b0}
  // word_first, word_first_last and accumulator[23:0] (spill) are left free, as are reset, scan
  // enable and cw_ready. Each copy's pushes follow its own room. FREE_LOW frees the low 40 bits of
  // word_second, the bad case that must fail.
  logic [63:0] word_second;
  logic        room_original;
  logic        room_mutant;

  always @* begin
    assume (!emit_second || emit_first);
  end

  assign word_second = FREE_LOW ? {spill, low_free} : {spill, 40'b0};

  // ===========================================================================
  // Original and mutant
  // ===========================================================================
  logic        valid_original;
  logic [63:0] data_original;
  logic        last_original;
  logic        valid_mutant;
  logic [63:0] data_mutant;
  logic        last_mutant;

  ctb_lane_output_fifo u_original (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_first      (room_original & emit_first),
    .push_second     (room_original & emit_second),
    .word_first      (word_first),
    .word_first_last (word_first_last),
    .word_second     (word_second),
    .room            (room_original),
    .cw_valid        (valid_original),
    .cw_ready        (cw_ready),
    .cw_data         (data_original),
    .cw_last         (last_original)
  );

  ctb_lane_output_fifo u_mutant (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_first      (room_mutant & emit_first),
    .push_second     (room_mutant & emit_second),
    .word_first      (word_first),
    .word_first_last (word_first_last),
    .word_second     (word_second),
    .room            (room_mutant),
    .cw_valid        (valid_mutant),
    .cw_ready        (cw_ready),
    .cw_data         (data_mutant),
    .cw_last         (last_mutant)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Outputs count in every cycle, valid or not, as for sign-off's mutants
  if (CHECK_OUTPUTS) begin : g_outputs
    always @* begin
      outputs_equal : assert ({room_original, valid_original, data_original, last_original}
                              == {room_mutant, valid_mutant, data_mutant, last_mutant});
    end
  end

  // Entry 3 only ever takes word_second, so struct bits 40:1 (data 39:0) hold 0
  if (CHECK_ENTRY3) begin : g_entry3
    always @* begin
      entry3_low_zero : assert (u_original.g_entry[3].stored.data[39:0] == 40'd0);
    end
  end

  // The mutated select passes a word into entry 2 in a pop cycle, from entry 3 and from the packer
  always @* begin
    cover (u_original.pop && u_original.load[2] && u_original.valid[3]);
    cover (u_original.pop && u_original.load[2] && u_original.move_second[2]);
  end

endmodule

// ===========================================================================
// Kit clock gate for the proof
// ===========================================================================
// The enable and SE are latched while CLK is low, as the kit cell's latch_posedge_precontrol
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
