// ---------------------------------------------------------------------------
// ctb_frame_builder.sv : frame queue, frame closing and AVTP header
// ---------------------------------------------------------------------------
module ctb_frame_builder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Coded words, lane 2s (index 0) and lane 2s+1 (index 1)
  input  logic [1:0]      cw_valid,
  output logic [1:0]      cw_ready,
  input  logic [1:0][63:0] cw_data,
  input  logic [1:0]      cw_last,

  // Line events
  input  logic            event_valid,
  output logic            event_ready,
  input  logic [1:0]      event_kind,
  input  logic            event_flag_image,
  input  logic            event_flag_error,
  input  logic [31:0]     event_time,
  output logic            image_done,

  // Snapshot slots
  input  logic [1:0][47:0] slot_mac_da,
  input  logic [1:0][47:0] slot_mac_sa,
  input  logic [1:0][15:0] slot_vlan_tci,
  input  logic [1:0][63:0] slot_stream_id,
  input  logic [1:0][7:0]  slot_subtype,
  input  logic [1:0][31:0] slot_present_offset,
  input  logic [1:0][10:0] slot_half_width,

  // Frame beats
  output logic            beat_valid,
  input  logic            beat_ready,
  output logic [63:0]     beat_data,
  output logic            beat_last,
  output logic            beat_image_end,
  output logic            beat_error,
  output logic            frame_close
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [1:0] EVENT_START    = 2'd0;
  localparam logic [1:0] EVENT_PRECLOSE = 2'd1;
  localparam logic [1:0] EVENT_END      = 2'd2;

  localparam logic [1:0] SEND_IDLE      = 2'd0;
  localparam logic [1:0] SEND_HEADER    = 2'd1;
  localparam logic [1:0] SEND_PAYLOAD   = 2'd2;

  localparam logic [7:0] FRAME_WORDS_MAX = 8'(ctb_pkg::FRAME_WORDS_MAX);
  localparam logic [2:0] HEADER_LAST     = 3'(ctb_pkg::HEADER_BEATS - 1);
  localparam logic [3:0] LANES_FIELD     = 4'(ctb_pkg::LANES_PER_SENSOR);

  localparam int EVENT_BITS = 36;
  localparam int FRAME_BITS = 86;

  // ---------------------------------------------------------------------------
  // Channel registers from the lanes
  // ---------------------------------------------------------------------------
  logic [1:0]       word_valid;
  logic [1:0]       word_take;
  logic [1:0][63:0] word_data;
  logic [1:0]       word_last;

  for (genvar l = 0; l < 2; l++) begin : g_channel
    ctb_skid_buffer #(
      .WIDTH (65)
    ) u_channel (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cw_valid[l]),
      .in_ready  (cw_ready[l]),
      .in_data   ({cw_last[l], cw_data[l]}),
      .out_valid (word_valid[l]),
      .out_ready (word_take[l]),
      .out_data  ({word_last[l], word_data[l]})
    );
  end

  // ---------------------------------------------------------------------------
  // Line events
  // ---------------------------------------------------------------------------
  logic                  event_pop;
  logic                  head_valid;
  logic [EVENT_BITS-1:0] head;
  logic [1:0]            head_kind;
  logic                  head_flag_image;
  logic                  head_flag_error;
  logic [31:0]           head_time;

  ctb_fifo #(
    .WIDTH (EVENT_BITS),
    .DEPTH (8)
  ) u_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_valid & event_ready),
    .push_data ({event_kind, event_flag_image, event_flag_error, event_time}),
    .not_full  (event_ready),
    .pop       (event_pop),
    .not_empty (head_valid),
    .head_data (head)
  );

  assign head_kind       = head[35:34];
  assign head_flag_image = head[33];
  assign head_flag_error = head[32];
  assign head_time       = head[31:0];

  // ---------------------------------------------------------------------------
  // Line state
  // ---------------------------------------------------------------------------
  logic            line_active;
  logic            line_first;
  logic [15:0]     line_number;
  logic            line_slot;
  logic            slot_next;
  logic [7:0]      segment;
  logic [31:0]     stamp_first;
  logic [31:0]     stamp_last;
  logic            end_seen;
  logic            end_image;
  logic            end_error;
  logic [1:0]      lane_done;
  logic [1:0][7:0] lane_words;
  logic [7:0]      frame_words;

  // ---------------------------------------------------------------------------
  // Gather registers and queue pointers
  // ---------------------------------------------------------------------------
  logic [1:0][2:0]      gather_count;
  logic [1:0]           gather_flush;
  logic [1:0][3:0][63:0] gather_word;
  logic [1:0][7:0]      write_pointer;
  logic [1:0][7:0]      read_pointer;
  logic [1:0]           region_full;
  logic [1:0]           write_grant;
  logic                 write_priority;

  // ---------------------------------------------------------------------------
  // Intake and frame closing
  // ---------------------------------------------------------------------------
  logic                  frame_room;
  logic                  intake;
  logic [1:0]            lane_room;
  logic [1:0]            lane_done_now;
  logic [7:0]            words_next;
  logic [1:0][7:0]       lane_words_next;
  logic                  start_pop;
  logic                  preclose_pop;
  logic                  end_pop;
  logic                  close_line;
  logic                  close_full;
  logic                  close_preclose;
  logic                  close;
  logic [3:0]            close_flags;
  logic [7:0]            close_length;
  logic                  close_empty;
  logic [FRAME_BITS-1:0] close_frame;

  assign intake = line_active & frame_room;

  // A gather register that reaches four words is always marked for flushing
  // in the same step, so the flush flag alone stands for a full register.
  for (genvar l = 0; l < 2; l++) begin : g_room
    assign lane_room[l] = ~gather_flush[l] & ~lane_done[l];
  end

  // Limit checks on the registered count keep the adder off the closing decision
  logic frame_at_max;
  logic frame_one_short;
  logic frame_two_short;
  logic frame_holds;

  assign frame_at_max    = frame_words == FRAME_WORDS_MAX;
  assign frame_one_short = frame_words == FRAME_WORDS_MAX - 8'd1;
  assign frame_two_short = frame_words == FRAME_WORDS_MAX - 8'd2;
  assign frame_holds     = frame_words != 8'd0;

  // A word beyond the 182nd waits for the next frame of the line
  assign word_take[0] = intake & word_valid[0] & lane_room[0] & ~frame_at_max;
  assign word_take[1] = intake & word_valid[1] & lane_room[1] & ~frame_at_max
                      & ~(frame_one_short & word_take[0]);

  assign words_next = frame_words + 8'(word_take[0]) + 8'(word_take[1]);

  for (genvar l = 0; l < 2; l++) begin : g_done
    assign lane_done_now[l]   = lane_done[l] | (word_take[l] & word_last[l]);
    assign lane_words_next[l] = lane_words[l] + 8'(word_take[l]);
  end

  assign start_pop    = ~line_active & head_valid & (head_kind == EVENT_START);
  assign preclose_pop = intake & head_valid & (head_kind == EVENT_PRECLOSE);
  assign end_pop      = line_active & head_valid & (head_kind == EVENT_END) & ~end_seen;
  assign event_pop    = start_pop | preclose_pop | end_pop;

  assign close_line     = intake & end_seen & lane_done_now[0] & lane_done_now[1];
  assign close_full     = intake & (frame_at_max
                                    | (frame_one_short & (word_take[0] | word_take[1]))
                                    | (frame_two_short & word_take[0] & word_take[1]));
  assign close_preclose = preclose_pop & (frame_holds | word_take[0] | word_take[1]);
  assign close          = close_line | close_full | close_preclose;
  assign frame_close    = close;

  // Flags: bit 0 image start, 1 image end, 2 error, 3 line end
  assign close_flags  = {close_line, close_line & end_error, close_line & end_image, line_first};
  // The length is 14 + 8 n bytes, so only its bits 10:3 are stored
  assign close_length = words_next + 8'd1;
  assign close_empty  = ~(frame_holds | word_take[0] | word_take[1]);
  assign close_frame  = {close_empty,
                         line_slot,
                         close_line ? stamp_last : stamp_first,
                         segment,
                         close_flags,
                         line_number,
                         close_length,
                         lane_words_next[1],
                         lane_words_next[0]};

  // ---------------------------------------------------------------------------
  // Line state update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_first  <= 1'b0;
      line_number <= 16'd0;
      line_slot   <= 1'b0;
      slot_next   <= 1'b0;
      segment     <= 8'd0;
      end_seen    <= 1'b0;
      end_image   <= 1'b0;
      end_error   <= 1'b0;
      lane_done   <= 2'b00;
      lane_words  <= '0;
      frame_words <= 8'd0;
    end else begin
      if (start_pop) begin
        line_active <= 1'b1;
        line_first  <= head_flag_image;
        line_number <= head_flag_image ? 16'd0 : line_number + 16'd1;
        if (head_flag_image) begin
          line_slot <= slot_next;
          slot_next <= ~slot_next;
        end
      end

      if (end_pop) begin
        end_seen  <= 1'b1;
        end_image <= head_flag_image;
        end_error <= head_flag_error;
      end

      if (close) begin
        lane_words  <= '0;
        frame_words <= 8'd0;
        segment     <= segment + 8'd1;
      end else begin
        lane_words  <= lane_words_next;
        frame_words <= words_next;
      end

      if (close_line) begin
        line_active <= 1'b0;
        end_seen    <= 1'b0;
        lane_done   <= 2'b00;
        segment     <= 8'd0;
      end else begin
        lane_done <= lane_done_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pop) begin
      stamp_first <= head_time;
    end
    if (end_pop) begin
      stamp_last <= head_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Closed frames
  // ---------------------------------------------------------------------------
  logic                  frame_pop;
  logic                  frame_valid;
  logic [FRAME_BITS-1:0] frame;
  logic [7:0]            frame_n0;
  logic [7:0]            frame_n1;
  logic [10:0]           frame_length;
  logic [15:0]           frame_line;
  logic [3:0]            frame_flags;
  logic [7:0]            frame_segment;
  logic [31:0]           frame_time;
  logic                  frame_slot;
  logic                  frame_empty;

  ctb_fifo #(
    .WIDTH (FRAME_BITS),
    .DEPTH (4)
  ) u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (close),
    .push_data (close_frame),
    .not_full  (frame_room),
    .pop       (frame_pop),
    .not_empty (frame_valid),
    .head_data (frame)
  );

  assign frame_n0      = frame[7:0];
  assign frame_n1      = frame[15:8];
  assign frame_length  = {frame[23:16], 3'b110};
  assign frame_line    = frame[39:24];
  assign frame_flags   = frame[43:40];
  assign frame_segment = frame[51:44];
  assign frame_time    = frame[83:52];
  assign frame_slot    = frame[84];
  assign frame_empty   = frame[85];

  // ---------------------------------------------------------------------------
  // Gather registers
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < 2; l++) begin : g_gather
    logic [2:0] count_after;

    assign count_after = gather_count[l] + 3'(word_take[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gather_count[l] <= 3'd0;
        gather_flush[l] <= 1'b0;
      end else if (write_grant[l]) begin
        gather_count[l] <= 3'd0;
        gather_flush[l] <= 1'b0;
      end else begin
        gather_count[l] <= count_after;
        if ((word_take[l] && (word_last[l] || count_after == 3'd4))
            || (close && count_after != 3'd0)) begin
          gather_flush[l] <= 1'b1;
        end
      end
    end

    // One clock gate per word of the gather register
    for (genvar k = 0; k < 4; k++) begin : g_word
      logic        word_clock;
      logic [63:0] word;

      ctb_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_take[l] & (gather_count[l] == 3'(k))),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= word_data[l];
      end

      assign gather_word[l][k] = word;
    end

    assign region_full[l] = (write_pointer[l][7] != read_pointer[l][7])
                          & (write_pointer[l][6:0] == read_pointer[l][6:0]);
  end

  // ---------------------------------------------------------------------------
  // Sender state
  // ---------------------------------------------------------------------------
  logic [1:0]            send_state;
  logic                  chunk_payload;
  logic [2:0]            beat_index;
  logic [1:0][5:0]       fetch_left;
  logic                  inflight;
  logic [2:0]            inflight_words;
  logic                  inflight_final;
  logic                  fill_half;
  logic                  read_half;
  logic [1:0]            read_index;
  logic [1:0]            half_valid;
  logic [1:0][2:0]       half_words;
  logic [1:0]            half_final;
  logic [1:0][255:0]     half_data;
  logic [7:0]            sequence_number;

  logic                  beat_take;
  logic                  frame_end;
  logic                  word_out;
  logic                  read_at_end;

  // ---------------------------------------------------------------------------
  // Queue reads
  // ---------------------------------------------------------------------------
  // The read-data register has two halves of four words. A read is issued
  // only into a half that is empty or gives its last word in this cycle, so
  // its data is always loaded in the next cycle and no entry is read twice.
  logic             read_lane;
  logic             fetch_any;
  logic [1:0]       lane_written;
  logic             fetch_written;
  logic             fill_free;
  logic             read_issue;
  logic [1:0][2:0]  last_words;
  logic [2:0]       issue_words;
  logic             issue_final;
  logic [255:0]     queue_read_data;

  assign word_out = (send_state == SEND_PAYLOAD) & beat_take;

  for (genvar l = 0; l < 2; l++) begin : g_written
    assign lane_written[l] = read_pointer[l] != write_pointer[l];
  end

  assign read_lane     = fetch_left[0] == 6'd0;
  assign fetch_any     = ~read_lane | (fetch_left[1] != 6'd0);
  assign fetch_written = lane_written[read_lane];
  assign fill_free     = ~half_valid[fill_half] | (word_out & read_at_end & (read_half == fill_half));
  assign read_issue    = fetch_any & fetch_written & fill_free;

  assign last_words[0] = (frame_n0[1:0] == 2'd0) ? 3'd4 : 3'(frame_n0[1:0]);
  assign last_words[1] = (frame_n1[1:0] == 2'd0) ? 3'd4 : 3'(frame_n1[1:0]);

  assign issue_words = (fetch_left[read_lane] == 6'd1) ? last_words[read_lane] : 3'd4;
  assign issue_final = read_lane ? (fetch_left[1] == 6'd1)
                                 : (fetch_left[0] == 6'd1) & (fetch_left[1] == 6'd0);

  // ---------------------------------------------------------------------------
  // Queue writes
  // ---------------------------------------------------------------------------
  // The write lane and data follow from registers alone; the read decides
  // only whether the write takes place.
  logic [1:0] write_ready;
  logic       write_lane;
  logic       write_enable;

  assign write_ready    = gather_flush & ~region_full;
  assign write_lane     = write_ready[1] & (~write_ready[0] | write_priority);
  assign write_enable   = (write_ready[0] | write_ready[1]) & ~read_issue;
  assign write_grant[0] = write_enable & ~write_lane;
  assign write_grant[1] = write_enable & write_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      write_priority <= 1'b0;
    end else if (write_enable) begin
      write_pointer[write_lane] <= write_pointer[write_lane] + 8'd1;
      write_priority            <= ~write_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame queue
  // ---------------------------------------------------------------------------
  logic [7:0]   queue_address;
  logic [255:0] queue_write_data;

  always_comb begin
    if (read_issue) begin
      queue_address = {read_lane, read_pointer[read_lane][6:0]};
    end else begin
      queue_address = {write_lane, write_pointer[write_lane][6:0]};
    end
  end

  assign queue_write_data = write_lane ? gather_word[1] : gather_word[0];

  ctb_frame_queue u_queue (
    .clk        (clk),
    .read       (read_issue),
    .write      (write_enable),
    .address    (queue_address),
    .write_data (queue_write_data),
    .read_data  (queue_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read-data register
  // ---------------------------------------------------------------------------
  // Halves are filled and emptied in turn. The half being loaded is the one
  // before fill_half, which has moved on at the read.
  logic            read_half_next;
  logic [1:0]      read_index_next;
  logic [1:0][2:0] half_words_next;

  always_comb begin
    read_half_next  = read_half;
    read_index_next = read_index;
    half_words_next = half_words;
    if (word_out) begin
      if (read_at_end) begin
        read_half_next  = ~read_half;
        read_index_next = 2'd0;
      end else begin
        read_index_next = read_index + 2'd1;
      end
    end
    if (inflight) begin
      half_words_next[~fill_half] = inflight_words;
    end
  end

  // read_at_end is registered from the next read position, so the read
  // decision and beat_last start from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight       <= 1'b0;
      inflight_words <= 3'd0;
      inflight_final <= 1'b0;
      fill_half      <= 1'b0;
      read_half      <= 1'b0;
      read_index     <= 2'd0;
      read_at_end    <= 1'b0;
      half_valid     <= 2'b00;
      half_words     <= '0;
      half_final     <= 2'b00;
      read_pointer   <= '0;
    end else begin
      inflight <= read_issue;
      if (read_issue) begin
        inflight_words          <= issue_words;
        inflight_final          <= issue_final;
        fill_half               <= ~fill_half;
        read_pointer[read_lane] <= read_pointer[read_lane] + 8'd1;
      end

      read_half   <= read_half_next;
      read_index  <= read_index_next;
      half_words  <= half_words_next;
      read_at_end <= 3'(read_index_next) + 3'd1 == half_words_next[read_half_next];

      if (word_out && read_at_end) begin
        half_valid[read_half] <= 1'b0;
      end

      if (inflight) begin
        half_valid[~fill_half] <= 1'b1;
        half_final[~fill_half] <= inflight_final;
      end
    end
  end

  // One clock gate per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         half_clock;
    logic [255:0] data;

    ctb_clock_gate u_gate (
      .clk       (clk),
      .enable    (inflight & (fill_half != 1'(h))),
      .scan_en   (scan_en),
      .gated_clk (half_clock)
    );

    always_ff @(posedge half_clock) begin
      data <= queue_read_data;
    end

    assign half_data[h] = data;
  end

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------
  logic [447:0] header;
  logic [63:0]  chunk;
  logic [31:0]  frame_offset;
  logic [16:0]  stamp_low;
  logic [15:0]  stamp_high;

  // avtp_timestamp is added in two halves from the head frame. A new head
  // frame offers beat 0 at the earliest in the cycle it appears, and the
  // halves leave in beats 3 and 4, so both have settled by then.
  assign frame_offset = slot_present_offset[frame_slot];

  always_ff @(posedge clk) begin
    stamp_low  <= 17'(frame_time[15:0]) + 17'(frame_offset[15:0]);
    stamp_high <= frame_time[31:16] + frame_offset[31:16] + 16'(stamp_low[16]);
  end

  assign header = {slot_mac_da[frame_slot],
                   slot_mac_sa[frame_slot],
                   16'h8100,
                   slot_vlan_tci[frame_slot],
                   16'h22F0,
                   slot_subtype[frame_slot],
                   8'h81,
                   sequence_number,
                   8'h00,
                   slot_stream_id[frame_slot],
                   stamp_high,
                   stamp_low[15:0],
                   32'h0000_0000,
                   5'b00000, frame_length,
                   16'h0000,
                   frame_line,
                   8'h00, frame_n0,
                   8'h00, frame_n1,
                   LANES_FIELD, frame_flags,
                   frame_segment,
                   4'h0, slot_half_width[frame_slot], 1'b0,
                   32'h0000_0000};

  // chunk_payload copies send_state == SEND_PAYLOAD in a flop of its own, so
  // the 64 mux selects do not load the state decode of the beat control.
  always_comb begin
    if (chunk_payload) begin
      chunk = half_data[read_half][64*read_index +: 64];
    end else begin
      chunk = header[447 - 64*beat_index -: 64];
    end
  end

  // Most significant byte first: chunk bit 63 leaves in byte 0
  for (genvar n = 0; n < 8; n++) begin : g_byte
    assign beat_data[8*n +: 8] = chunk[63 - 8*n -: 8];
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------
  always_comb begin
    unique case (send_state)
      SEND_HEADER: begin
        beat_valid = 1'b1;
        beat_last  = (beat_index == HEADER_LAST) & frame_empty;
      end
      SEND_PAYLOAD: begin
        beat_valid = half_valid[read_half];
        beat_last  = half_final[read_half] & read_at_end;
      end
      default: begin
        beat_valid = frame_valid;
        beat_last  = 1'b0;
      end
    endcase
  end

  assign beat_image_end = frame_flags[1];
  assign beat_error     = frame_flags[2];
  assign beat_take      = beat_valid & beat_ready;
  assign frame_end      = beat_take & beat_last;
  assign frame_pop      = frame_end;
  assign image_done     = frame_end & frame_flags[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state      <= SEND_IDLE;
      chunk_payload   <= 1'b0;
      beat_index      <= 3'd0;
      fetch_left      <= '0;
      sequence_number <= 8'd0;
    end else begin
      if (read_issue) begin
        fetch_left[read_lane] <= fetch_left[read_lane] - 6'd1;
      end
      if (frame_end) begin
        sequence_number <= sequence_number + 8'd1;
      end
      unique case (send_state)
        SEND_HEADER: begin
          if (beat_take) begin
            if (beat_index == HEADER_LAST) begin
              beat_index    <= 3'd0;
              send_state    <= frame_empty ? SEND_IDLE : SEND_PAYLOAD;
              chunk_payload <= ~frame_empty;
            end else begin
              beat_index <= beat_index + 3'd1;
            end
          end
        end
        SEND_PAYLOAD: begin
          if (frame_end) begin
            send_state    <= SEND_IDLE;
            chunk_payload <= 1'b0;
          end
        end
        default: begin
          if (beat_take) begin
            send_state    <= SEND_HEADER;
            beat_index    <= 3'd1;
            fetch_left[0] <= 6'((9'(frame_n0) + 9'd3) >> 2);
            fetch_left[1] <= 6'((9'(frame_n1) + 9'd3) >> 2);
          end
        end
      endcase
    end
  end

endmodule
