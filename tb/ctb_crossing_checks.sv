// ---------------------------------------------------------------------------
// ctb_crossing_checks.sv : handshake data stable around its capture edge
// ---------------------------------------------------------------------------
// The crossings between clk_core and hclk are bounded by set_max_delay with no hold check. That
// holds only if the data of the four-phase transfer does not change from the capturing clock's
// edge before capture to its edge after. The checks are bound into the RTL and read by the
// crossing proof and by a build of the top bench of its own, because sign-off's bench may not
// reach inside the design.

module ctb_crossing_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             capture,
  input logic [WIDTH-1:0] data
);

  logic             armed    = 1'b0;
  logic             captured = 1'b0;
  logic [WIDTH-1:0] held;

  // Checks start once the domain's reset has been seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    held     <= data;
    captured <= capture & armed;
  end

  // Same data at the edge before capture, at capture and at the edge after
  always_ff @(posedge clk) begin
    if (armed && capture) begin
      assert (data == held)
        else $error("crossing data changed in the clock cycle before its capture");
    end
    if (captured) begin
      assert (data == held)
        else $error("crossing data changed in the clock cycle after its capture");
    end
  end

endmodule

// ===========================================================================
// Bindings
// ===========================================================================
// Address, write flag and write data, taken by the register file
bind ctb_regs ctb_crossing_check #(
  .WIDTH (43)
) u_request_data_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .capture (take),
  .data    ({xfer_address, xfer_write, xfer_wdata})
);

// Read data, taken by the AHB bridge under the same condition as ahb_rdata
bind ctb_ahb_bridge ctb_crossing_check #(
  .WIDTH (32)
) u_read_data_check (
  .clk     (hclk),
  .rst_n   (hrst_n),
  .capture (state == STATE_WAIT && acknowledge_sync),
  .data    (xfer_rdata)
);
