// ---------------------------------------------------------------------------
// ctb_formal_cells.sv : port list of the kit clock gate, for the proof
// ---------------------------------------------------------------------------
// Empty, so the proof reads it as a black box. It stands only inside the register banks that the
// proof cuts out.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
