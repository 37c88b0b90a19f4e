// ---------------------------------------------------------------------------
// ctb_ahb_bridge.sv : AHB-Lite slave, four-phase transfer to clk_core
// ---------------------------------------------------------------------------
module ctb_ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Transfer to the register file
  output logic        xfer_request,
  output logic [9:0]  xfer_address,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_acknowledge,
  input  logic        xfer_available,
  input  logic [31:0] xfer_rdata
);

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_DATA  = 3'd1;
  localparam logic [2:0] STATE_HOLD  = 3'd2;
  localparam logic [2:0] STATE_WAIT  = 3'd3;
  localparam logic [2:0] STATE_DONE  = 3'd4;
  localparam logic [2:0] STATE_ERROR = 3'd5;
  localparam logic [2:0] STATE_LAST  = 3'd6;

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------
  // xfer_available is low during the clk_core reset and until the register
  // file has seen the request low, so even a short core reset is seen here.
  logic acknowledge_sync;
  logic available_sync;

  ctb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (hclk),
    .d   ({xfer_acknowledge, xfer_available}),
    .q   ({acknowledge_sync, available_sync})
  );

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic [2:0] state;
  logic [1:0] wait_age;
  logic       response_end;
  logic       address_phase;
  logic       transfer_served;
  logic       served_held;
  logic       early_first;
  logic       early_second;
  logic       early;
  logic       start;
  logic       start_served;

  assign response_end    = (state == STATE_IDLE) | (state == STATE_DONE) | (state == STATE_LAST);
  assign address_phase   = response_end & ~early & ahb_sel & ahb_trans[1] & ahb_ready;
  assign transfer_served = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);

  // The reset synchroniser releases the bridge two hclk edges after hresetn
  // rises. An address phase taken at those edges is held here and served
  // at the first edge out of reset, with wait states until then.
  always_ff @(posedge hclk) begin
    early_first  <= address_phase & ~hrst_n;
    early_second <= early_first & ~hrst_n;
    if (address_phase) begin
      served_held <= transfer_served & ~xfer_request;
    end
  end

  assign early        = early_first | early_second;
  assign start        = address_phase | early;
  assign start_served = early ? served_held : transfer_served;

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------
  // In STATE_WAIT, xfer_available is judged only from the third edge on. The
  // two samples before were taken before the register file could see the
  // request, and a low one there may stem from a core reset that has ended and
  // after which the register file takes this request.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state        <= STATE_IDLE;
      xfer_request <= 1'b0;
    end else begin
      unique case (state)
        STATE_DATA,
        STATE_HOLD: begin
          if (!available_sync) begin
            state <= STATE_ERROR;
          end else if (!acknowledge_sync) begin
            state        <= STATE_WAIT;
            xfer_request <= 1'b1;
            wait_age     <= 2'd0;
          end else begin
            state <= STATE_HOLD;
          end
        end
        STATE_WAIT: begin
          if (acknowledge_sync) begin
            state        <= STATE_DONE;
            xfer_request <= 1'b0;
          end else if (!available_sync && wait_age == 2'd2) begin
            state        <= STATE_ERROR;
            xfer_request <= 1'b0;
          end
          if (wait_age != 2'd2) begin
            wait_age <= wait_age + 2'd1;
          end
        end
        STATE_ERROR: begin
          state <= STATE_LAST;
        end
        default: begin
          if (start) begin
            state <= (start_served && available_sync) ? STATE_DATA : STATE_ERROR;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer registers
  // ---------------------------------------------------------------------------
  // No reset: the register file samples them only while the request is high,
  // and they change only while it is low, so a transfer is seen whole. An
  // address phase at the reset edge that drops the request is not captured
  // and ends with ERROR.
  always_ff @(posedge hclk) begin
    if (address_phase && !xfer_request) begin
      xfer_address <= ahb_addr[11:2];
      xfer_write   <= ahb_write;
    end
    if (state == STATE_DATA) begin
      xfer_wdata <= ahb_wdata;
    end
    if (state == STATE_WAIT && acknowledge_sync) begin
      ahb_rdata <= xfer_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  assign ahb_readyout = response_end & ~early;
  assign ahb_resp     = (state == STATE_ERROR) | (state == STATE_LAST);

endmodule
