// ---------------------------------------------------------------------------
// reset_xcheck_lane.v : stand-in lane netlist for the reset check tests
// ---------------------------------------------------------------------------
// Hand-mapped from reset_xcheck_lane.sv in the manner of the flow's netlists, with one spare group
// of a tie cell and a spare flop
module ctb_lane (clk_core,
    cw_last,
    cw_ready,
    cw_valid,
    px_image_last,
    px_last,
    px_ready,
    px_valid,
    rst_core_n,
    scan_en,
    test_mode,
    cw_data,
    px_data,
    scan_in,
    scan_out);
 input clk_core;
 output cw_last;
 input cw_ready;
 output cw_valid;
 input px_image_last;
 input px_last;
 output px_ready;
 input px_valid;
 input rst_core_n;
 input scan_en;
 input test_mode;
 output [63:0] cw_data;
 input [11:0] px_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire ready_n;
 wire parity_n;
 wire parity;
 wire parity_toggle;
 wire parity_next;
 wire pixel_n;
 wire low;
 wire spare_00_tie_lo;

 SDFHx1_ASAP7_75t_R \ready$_SDFF_PN0_  (.CLK(clk_core),
    .QN(ready_n),
    .D(rst_core_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_n),
    .Y(px_ready));
 SDFHx1_ASAP7_75t_R \parity$_SDFF_PN0_  (.CLK(clk_core),
    .QN(parity_n),
    .D(parity_next),
    .SE(scan_en),
    .SI(ready_n));
 INVx1_ASAP7_75t_R parity_inverter (.A(parity_n),
    .Y(parity));
 XOR2x1_ASAP7_75t_R parity_xor (.A(parity),
    .B(px_valid),
    .Y(parity_toggle));
 AND2x2_ASAP7_75t_R parity_reset (.A(parity_toggle),
    .B(rst_core_n),
    .Y(parity_next));
 BUFx2_ASAP7_75t_R scan_buffer (.A(parity),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \pixel$_DFF_P_  (.CLK(clk_core),
    .QN(pixel_n),
    .D(px_data[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R pixel_inverter (.A(pixel_n),
    .Y(cw_data[0]));
 TIELOx1_ASAP7_75t_R low_tie (.L(low));
 TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_tie_lo));
 SDFHx1_ASAP7_75t_R spare_00_dff_0 (.CLK(spare_00_tie_lo),
    .QN(),
    .D(spare_00_tie_lo),
    .SE(spare_00_tie_lo),
    .SI(spare_00_tie_lo));
 assign cw_valid = low;
 assign cw_last = low;
 assign cw_data[63:1] = 63'h0;
 assign scan_out[1] = low;
endmodule
