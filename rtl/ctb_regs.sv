// ---------------------------------------------------------------------------
// ctb_regs.sv : register file and image snapshots, clk_core domain
// ---------------------------------------------------------------------------
module ctb_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Transfer from the AHB bridge
  input  logic              xfer_request,
  input  logic [9:0]        xfer_address,
  input  logic              xfer_write,
  input  logic [31:0]       xfer_wdata,
  output logic              xfer_acknowledge,
  output logic              xfer_available,
  output logic [31:0]       xfer_rdata,

  // Counters
  input  logic [1:0][31:0]  images_sent,
  input  logic [1:0][31:0]  images_aborted,

  // Snapshot control from the unpackers
  input  logic [1:0]        snapshot_take,
  output logic [1:0]        snapshot_enable,
  output logic [1:0][10:0]  snapshot_half_width,
  input  logic [1:0]        image_open,
  input  logic [1:0]        image_slot,

  // Snapshot slots, [stream][slot]
  output logic [1:0][1:0][47:0] slot_mac_da,
  output logic [1:0][1:0][47:0] slot_mac_sa,
  output logic [1:0][1:0][15:0] slot_vlan_tci,
  output logic [1:0][1:0][63:0] slot_stream_id,
  output logic [1:0][1:0][7:0]  slot_subtype,
  output logic [1:0][1:0][31:0] slot_present_offset,
  output logic [1:0][1:0][10:0] slot_half_width
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE         = 32'h4354_4201;
  localparam logic [31:0] CONFIG_VALUE     = 32'(ctb_pkg::LANES_PER_SENSOR);
  localparam logic [10:0] HALF_WIDTH_MAX   = 11'(ctb_pkg::MAX_WIDTH / 2);
  localparam logic [10:0] HALF_WIDTH_RESET = 11'd1920;
  localparam logic [7:0]  SUBTYPE_RESET    = 8'h03;

  // Word offsets within a stream block
  localparam logic [3:0] REG_CTRL           = 4'd0;
  localparam logic [3:0] REG_WIDTH          = 4'd1;
  localparam logic [3:0] REG_MAC_DA_HI      = 4'd2;
  localparam logic [3:0] REG_MAC_DA_LO      = 4'd3;
  localparam logic [3:0] REG_MAC_SA_HI      = 4'd4;
  localparam logic [3:0] REG_MAC_SA_LO      = 4'd5;
  localparam logic [3:0] REG_VLAN_TCI       = 4'd6;
  localparam logic [3:0] REG_STREAM_ID_HI   = 4'd7;
  localparam logic [3:0] REG_STREAM_ID_LO   = 4'd8;
  localparam logic [3:0] REG_SUBTYPE        = 4'd9;
  localparam logic [3:0] REG_PRESENT_OFFSET = 4'd10;
  localparam logic [3:0] REG_IMAGES_SENT    = 4'd11;
  localparam logic [3:0] REG_IMAGES_ABORTED = 4'd12;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  logic        request_sync;
  logic        busy;
  logic        take;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;

  ctb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (xfer_request),
    .q   (request_sync)
  );

  // After reset a request is taken only once the request has been seen low,
  // so that a request raised before the reset is never taken twice.
  assign take = request_sync & xfer_available & ~xfer_acknowledge & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_available   <= 1'b0;
      xfer_acknowledge <= 1'b0;
      busy             <= 1'b0;
    end else begin
      if (!request_sync) begin
        xfer_available <= 1'b1;
      end
      busy <= take;
      if (busy) begin
        xfer_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        xfer_acknowledge <= 1'b0;
      end
    end
  end

  // The bridge holds address and data stable while its request is high
  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= xfer_address;
      access_write   <= xfer_write;
      access_wdata   <= xfer_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       stream_hit;
  logic       stream_select;
  logic [3:0] register_offset;
  logic       write_access;

  assign stream_hit      = (access_address[9:6] == 4'h1) & ~access_address[5];
  assign stream_select   = access_address[4];
  assign register_offset = access_address[3:0];
  assign write_access    = busy & access_write & stream_hit;

  // ---------------------------------------------------------------------------
  // Stream registers
  // ---------------------------------------------------------------------------
  logic [1:0]       ctrl_enable;
  logic [1:0]       ctrl_commit;
  logic [1:0]       snapshot_commit;
  logic [1:0][10:0] half_width;
  logic [1:0][15:0] mac_da_hi;
  logic [1:0][31:0] mac_da_lo;
  logic [1:0][15:0] mac_sa_hi;
  logic [1:0][31:0] mac_sa_lo;
  logic [1:0][15:0] vlan_tci;
  logic [1:0][31:0] stream_id_hi;
  logic [1:0][31:0] stream_id_lo;
  logic [1:0][7:0]  subtype;
  logic [1:0][31:0] present_offset;

  logic [10:0] half_width_write;

  // WIDTH writes are clamped to 2 to 3,840 pixels, bit 0 dropped
  always_comb begin
    if (access_wdata > 32'(ctb_pkg::MAX_WIDTH)) begin
      half_width_write = HALF_WIDTH_MAX;
    end else if (access_wdata < 32'd2) begin
      half_width_write = 11'd1;
    end else begin
      half_width_write = access_wdata[11:1];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic        stream_write;
    logic [10:0] write_select;

    assign stream_write = write_access & (stream_select == 1'(s));

    for (genvar r = 0; r < 11; r++) begin : g_select
      assign write_select[r] = stream_write & (register_offset == 4'(r));
    end

    // Narrow registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctrl_enable[s] <= 1'b0;
        ctrl_commit[s] <= 1'b0;
        half_width[s]  <= HALF_WIDTH_RESET;
        subtype[s]     <= SUBTYPE_RESET;
      end else begin
        if (write_select[REG_CTRL]) begin
          ctrl_enable[s] <= access_wdata[0];
        end
        // A COMMIT written in the cycle of a frame_start stays set for the next one
        if (write_select[REG_CTRL] && access_wdata[1]) begin
          ctrl_commit[s] <= 1'b1;
        end else if (snapshot_take[s]) begin
          ctrl_commit[s] <= 1'b0;
        end
        if (write_select[REG_WIDTH]) begin
          half_width[s] <= half_width_write;
        end
        if (write_select[REG_SUBTYPE]) begin
          subtype[s] <= access_wdata[7:0];
        end
      end
    end

    // Wide registers, one clock gate each; the gate also opens for reset
    ctb_gated_register #(.WIDTH(16)) u_mac_da_hi (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_MAC_DA_HI]),
      .d       (access_wdata[15:0]),
      .q       (mac_da_hi[s])
    );

    ctb_gated_register #(.WIDTH(32)) u_mac_da_lo (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_MAC_DA_LO]),
      .d       (access_wdata),
      .q       (mac_da_lo[s])
    );

    ctb_gated_register #(.WIDTH(16)) u_mac_sa_hi (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_MAC_SA_HI]),
      .d       (access_wdata[15:0]),
      .q       (mac_sa_hi[s])
    );

    ctb_gated_register #(.WIDTH(32)) u_mac_sa_lo (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_MAC_SA_LO]),
      .d       (access_wdata),
      .q       (mac_sa_lo[s])
    );

    ctb_gated_register #(.WIDTH(16)) u_vlan_tci (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_VLAN_TCI]),
      .d       (access_wdata[15:0]),
      .q       (vlan_tci[s])
    );

    ctb_gated_register #(.WIDTH(32)) u_stream_id_hi (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_STREAM_ID_HI]),
      .d       (access_wdata),
      .q       (stream_id_hi[s])
    );

    ctb_gated_register #(.WIDTH(32)) u_stream_id_lo (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_STREAM_ID_LO]),
      .d       (access_wdata),
      .q       (stream_id_lo[s])
    );

    ctb_gated_register #(.WIDTH(32)) u_present_offset (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_select[REG_PRESENT_OFFSET]),
      .d       (access_wdata),
      .q       (present_offset[s])
    );

    // -------------------------------------------------------------------------
    // Snapshot
    // -------------------------------------------------------------------------
    // Pending snapshot, taken with the frame_start beat while COMMIT is set;
    // copied into a slot when the unpacker opens the image. Only the enable
    // bit has a reset: the fields are read only from an enabled snapshot.
    localparam int SNAPSHOT_BITS = 1 + 11 + 48 + 48 + 16 + 64 + 8 + 32;

    logic [SNAPSHOT_BITS-1:0] pending;
    logic [SNAPSHOT_BITS-1:0] live;
    logic                     pending_enable;

    assign snapshot_commit[s] = snapshot_take[s] & ctrl_commit[s];

    assign live = {ctrl_enable[s], half_width[s], mac_da_hi[s], mac_da_lo[s], mac_sa_hi[s],
                   mac_sa_lo[s], vlan_tci[s], stream_id_hi[s], stream_id_lo[s], subtype[s],
                   present_offset[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_enable <= 1'b0;
      end else if (snapshot_commit[s]) begin
        pending_enable <= ctrl_enable[s];
      end
    end

    ctb_gated_register #(.WIDTH(SNAPSHOT_BITS-1), .RESET(0)) u_pending (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (snapshot_commit[s]),
      .d       (live[SNAPSHOT_BITS-2:0]),
      .q       (pending[SNAPSHOT_BITS-2:0])
    );

    assign pending[SNAPSHOT_BITS-1] = pending_enable;

    assign snapshot_enable[s]     = pending[SNAPSHOT_BITS-1];
    assign snapshot_half_width[s] = pending[SNAPSHOT_BITS-2 -: 11];

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic [SNAPSHOT_BITS-2:0] slot;

      ctb_gated_register #(.WIDTH(SNAPSHOT_BITS-1), .RESET(0)) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (image_open[s] & (image_slot[s] == 1'(k))),
      .d       (pending[SNAPSHOT_BITS-2:0]),
      .q       (slot)
    );

      assign {slot_half_width[s][k], slot_mac_da[s][k], slot_mac_sa[s][k], slot_vlan_tci[s][k],
              slot_stream_id[s][k], slot_subtype[s][k], slot_present_offset[s][k]} = slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    if (access_address == 10'd0) begin
      read_value = ID_VALUE;
    end else if (access_address == 10'd1) begin
      read_value = CONFIG_VALUE;
    end else if (stream_hit) begin
      unique case (register_offset)
        REG_CTRL:           read_value = {30'h0, ctrl_commit[stream_select], ctrl_enable[stream_select]};
        REG_WIDTH:          read_value = {20'h0, half_width[stream_select], 1'b0};
        REG_MAC_DA_HI:      read_value = {16'h0, mac_da_hi[stream_select]};
        REG_MAC_DA_LO:      read_value = mac_da_lo[stream_select];
        REG_MAC_SA_HI:      read_value = {16'h0, mac_sa_hi[stream_select]};
        REG_MAC_SA_LO:      read_value = mac_sa_lo[stream_select];
        REG_VLAN_TCI:       read_value = {16'h0, vlan_tci[stream_select]};
        REG_STREAM_ID_HI:   read_value = stream_id_hi[stream_select];
        REG_STREAM_ID_LO:   read_value = stream_id_lo[stream_select];
        REG_SUBTYPE:        read_value = {24'h0, subtype[stream_select]};
        REG_PRESENT_OFFSET: read_value = present_offset[stream_select];
        REG_IMAGES_SENT:    read_value = images_sent[stream_select];
        REG_IMAGES_ABORTED: read_value = images_aborted[stream_select];
        default:            read_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !access_write) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
