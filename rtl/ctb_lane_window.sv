// ---------------------------------------------------------------------------
// ctb_lane_window.sv : input register, row state, neighbour window
// ---------------------------------------------------------------------------
module ctb_lane_window
  import ctb_pkg::*;
(
  input  logic                  clk_input,
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic                  px_accept,
  input  logic [PIXEL_BITS-1:0] px_data,
  input  logic                  px_last,
  input  logic                  px_image_last,
  output logic                  l1_valid,
  output logic                  buffer_request,
  output logic                  buffer_write,
  output logic [10:0]           buffer_address,
  output logic [35:0]           buffer_write_data,
  input  logic [35:0]           buffer_read_data,
  output logic                  l2_valid,
  output logic                  l2_last,
  output logic                  l2_image_last,
  output logic [PIXEL_BITS-1:0] l2_x,
  output logic [PIXEL_BITS-1:0] l2_a,
  output logic [PIXEL_BITS-1:0] l2_b,
  output logic [PIXEL_BITS-1:0] l2_c,
  output logic [PIXEL_BITS-1:0] l2_d
);

  localparam int START_PIXELS = 6;

  // ---------------------------------------------------------------------------
  // L1 input register
  // ---------------------------------------------------------------------------
  logic [PIXEL_BITS-1:0] l1_x;
  logic                  l1_last;
  logic                  l1_image_last;

  always_ff @(posedge clk_input) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= px_accept;
    end
  end

  always_ff @(posedge clk_input) begin
    l1_x          <= px_data;
    l1_last       <= px_last | px_image_last;
    l1_image_last <= px_image_last;
  end

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------
  logic [10:0]           column;
  logic [1:0]            phase;
  logic                  row_start;
  logic                  parity;
  logic                  row_one;
  logic                  north_valid;
  logic [10:0]           last_column_north1;
  logic [10:0]           last_column_north2;
  logic [9:0]            read_entry;
  logic [9:0]            write_entry;
  logic [9:0]            write_entry_next;
  logic                  pending_write;
  logic [10:0]           pending_address;

  logic [PIXEL_BITS-1:0] west;
  logic [PIXEL_BITS-1:0] north_c;
  logic [PIXEL_BITS-1:0] north_b;
  logic [PIXEL_BITS-1:0] north_d;
  logic [PIXEL_BITS-1:0] north_hold;
  logic [PIXEL_BITS-1:0] gather0;
  logic [PIXEL_BITS-1:0] gather1;
  logic [PIXEL_BITS-1:0] start_pixels [2][START_PIXELS];

  // Column decodes
  logic [8:0] position;
  logic [8:1] position_after;
  logic       column_from6;
  logic       column_from9;
  logic       column_low4;
  logic       north_end;

  // One-hot column 0 to 8 of the row; column 0 is row_start itself
  assign position    = {position_after, row_start};
  assign column_low4 = |position[3:0];

  // ---------------------------------------------------------------------------
  // Neighbour window
  // ---------------------------------------------------------------------------
  // Row y-2 is taken as extended by its last pixel. b, c and d therefore
  // repeat that pixel once j passes the end of row y-2.
  logic [PIXEL_BITS-1:0] b_raw;
  logic [PIXEL_BITS-1:0] c_raw;
  logic [PIXEL_BITS-1:0] d_raw;
  logic [PIXEL_BITS-1:0] d_select;
  logic [PIXEL_BITS-1:0] north_next;
  logic [PIXEL_BITS-1:0] start_next;

  assign b_raw    = row_start ? start_pixels[parity][0] : north_b;
  assign d_raw    = row_start ? start_pixels[parity][1] : north_d;
  assign c_raw    = row_start ? b_raw : north_c;
  assign d_select = north_end ? b_raw : d_raw;

  // X[y-2][j+2] for the next pixel
  // The first six pixels of rows y-1 and y-2 stay in start_pixels, so a row
  // starts without a buffer read. Further on, the entry read at phase 2 is
  // used at the next phase 1 and phase 2. Its third pixel is kept in
  // north_hold, because a stall can bring the next read's data in early.
  always_comb begin
    start_next = '0;
    for (int i = 0; i < 4; i++) begin
      start_next = start_next | ({PIXEL_BITS{position[i]}} & start_pixels[parity][i+2]);
    end
  end

  always_comb begin
    if (column_low4) begin
      north_next = start_next;
    end else begin
      case (phase)
        2'd1:    north_next = buffer_read_data[11:0];
        2'd2:    north_next = buffer_read_data[23:12];
        default: north_next = north_hold;
      endcase
    end
  end

  // L2 register
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    l2_x          <= l1_x;
    l2_last       <= l1_last;
    l2_image_last <= l1_image_last;
    if (north_valid) begin
      l2_a <= row_start ? b_raw : west;
      l2_b <= b_raw;
      l2_c <= c_raw;
      l2_d <= d_select;
    end else begin
      l2_a <= row_start ? '0 : west;
      l2_b <= '0;
      l2_c <= '0;
      l2_d <= '0;
    end
  end

  // Window shift
  always_ff @(posedge clk_pipe) begin
    if (l1_valid) begin
      west    <= l1_x;
      north_c <= b_raw;
      north_b <= d_select;
      north_d <= north_next;
      if (phase == 2'd2) begin
        north_hold <= buffer_read_data[35:24];
      end
      if (phase == 2'd0) begin
        gather0 <= l1_x;
      end
      if (phase == 2'd1) begin
        gather1 <= l1_x;
      end
      for (int i = 0; i < START_PIXELS; i++) begin
        if (position[i]) begin
          start_pixels[parity][i] <= l1_x;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row and column counters
  // ---------------------------------------------------------------------------
  logic normal_write;
  logic final_write;
  logic read_now;

  assign read_now     = l1_valid & (phase == 2'd2) & ~l1_last & north_valid;
  assign normal_write = l1_valid & (phase == 2'd0) & column_from9;
  assign final_write  = l1_valid & l1_last & column_from6 & ~normal_write;

  assign write_entry_next = write_entry + 10'd1;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      column         <= '0;
      position_after <= '0;
      column_from6   <= 1'b0;
      column_from9   <= 1'b0;
      phase          <= 2'd0;
      row_start      <= 1'b1;
      parity         <= 1'b0;
      row_one        <= 1'b0;
      north_valid    <= 1'b0;
      read_entry     <= 10'd2;
      write_entry    <= 10'd2;
    end else if (l1_valid) begin
      if (l1_last) begin
        column         <= '0;
        position_after <= '0;
        column_from6   <= 1'b0;
        column_from9   <= 1'b0;
        phase          <= 2'd0;
        row_start      <= 1'b1;
        read_entry     <= 10'd2;
        write_entry    <= 10'd2;
        if (l1_image_last) begin
          parity      <= 1'b0;
          row_one     <= 1'b0;
          north_valid <= 1'b0;
        end else begin
          parity      <= ~parity;
          row_one     <= 1'b1;
          north_valid <= row_one;
        end
      end else begin
        column         <= column + 11'd1;
        position_after <= position[7:0];
        column_from6   <= column_from6 | position[5];
        column_from9   <= column_from9 | position[8];
        phase          <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        row_start      <= 1'b0;
        if (phase == 2'd2) begin
          read_entry <= read_entry + 10'd1;
        end
        if (normal_write) begin
          write_entry <= write_entry_next;
        end
      end
    end
  end

  // Last columns of rows y-1 and y-2
  // north_end is set for the next pixel when its column reaches the last
  // column of row y-2.
  always_ff @(posedge clk_pipe) begin
    if (l1_valid) begin
      if (l1_last) begin
        last_column_north1 <= column;
        last_column_north2 <= last_column_north1;
        north_end          <= last_column_north1 == '0;
      end else begin
        north_end          <= {1'b0, column} + 12'd1 >= {1'b0, last_column_north2};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer schedule
  // ---------------------------------------------------------------------------
  // Every three pixels take one read (phase 2) and one write (phase 0).
  // Entries 0 and 1 of a row stay in start_pixels and are never written.
  // The last entry of a row is written with its last pixel. When that pixel
  // falls on a phase 0 write, the one-pixel entry waits one step. That step
  // holds no buffer access, as it carries a bubble or a row's first pixel.
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= l1_last & normal_write;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (l1_valid && l1_last && normal_write) begin
      pending_address <= {parity, write_entry_next};
    end
  end

  assign buffer_request = read_now | normal_write | final_write | pending_write;
  assign buffer_write   = ~read_now;

  always_comb begin
    if (read_now) begin
      buffer_address = {parity, read_entry};
    end else if (pending_write) begin
      buffer_address = pending_address;
    end else begin
      buffer_address = {parity, write_entry};
    end
  end

  always_comb begin
    if (pending_write) begin
      buffer_write_data = {24'd0, west};
    end else if (normal_write) begin
      buffer_write_data = {west, gather1, gather0};
    end else begin
      case (phase)
        2'd1:    buffer_write_data = {12'd0, l1_x, gather0};
        2'd2:    buffer_write_data = {l1_x, west, gather0};
        default: buffer_write_data = {24'd0, l1_x};
      endcase
    end
  end

endmodule
