// ---------------------------------------------------------------------------
// ctb_lane_tb.sv : self-checking testbench of ctb_lane
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ctb_lane_tb;

  // -------------------------------------------------------------------------
  // Vector formats (tests/cases, written by model/make_lane_cases.py)
  // -------------------------------------------------------------------------
  localparam int COMMAND_DEPTH = 32768;
  localparam int WORD_DEPTH    = 8192;

  localparam int KIND_PIXEL    = 0;
  localparam int KIND_RESET    = 1;
  localparam int KIND_DRAIN    = 2;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_BURSTS  = 2;

  localparam int IDLE_LIMIT    = 20000;
  localparam int DRAIN_CYCLES  = 300;

  // -------------------------------------------------------------------------
  // Clock and cycle count
  // -------------------------------------------------------------------------
  real    period_ns = 1.25;
  logic   clk_core  = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  logic        rst_core_n    = 1'b0;
  logic        px_valid      = 1'b0;
  logic        px_ready;
  logic [11:0] px_data       = '0;
  logic        px_last       = 1'b0;
  logic        px_image_last = 1'b0;
  logic        cw_valid;
  logic        cw_ready      = 1'b0;
  logic [63:0] cw_data;
  logic        cw_last;
  logic [1:0]  scan_out;

  ctb_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .px_image_last (px_image_last),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .cw_last       (cw_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  string       test;
  logic [31:0] command_mem [COMMAND_DEPTH];
  logic [65:0] word_mem    [WORD_DEPTH];
  int          command_count;
  int          word_count;

  task automatic load_vectors();
    string prefix = {"tests/cases/", test};
    command_mem[0] = '1;
    word_mem[0]    = '1;
    $readmemh({prefix, "_px.hex"}, command_mem);
    $readmemh({prefix, "_word.hex"}, word_mem);
    if (&command_mem[0] || &word_mem[0]) begin
      $display("BENCH FAIL: vectors of test '%s' missing under tests/cases", test);
      $finish;
    end
    command_count = int'(command_mem[0]);
    word_count    = int'(word_mem[0][31:0]);
    if (command_count < 1 || command_count >= COMMAND_DEPTH
        || word_count < 1 || word_count >= WORD_DEPTH) begin
      $display("BENCH FAIL: vector counts %0d and %0d out of range", command_count, word_count);
      $finish;
    end
  endtask

  function automatic int command_kind(logic [31:0] entry);  return int'(entry[31:28]); endfunction
  function automatic int command_gap(logic [31:0] entry);   return int'(entry[27:16]); endfunction
  function automatic int command_field(logic [31:0] entry); return int'(entry[23:0]);  endfunction

  // -------------------------------------------------------------------------
  // Error reporting
  // -------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 20)
      $display("ERROR: further errors not printed");
  endfunction

  // -------------------------------------------------------------------------
  // Pixel source
  // -------------------------------------------------------------------------
  // Inputs change at the falling edge and are sampled at the rising edge.
  // Outside a transfer px_data and the marks carry random values or keep the
  // last ones, so the lane must qualify them with px_valid.
  int  command_index  = 0;
  int  pixels_sent    = 0;
  int  expect_index   = 1;
  int  reset_count    = 0;

  task automatic drive_idle();
    px_valid = 1'b0;
    if ($urandom_range(1) == 0) begin
      px_data       = 12'($urandom);
      px_last       = 1'($urandom);
      px_image_last = 1'($urandom);
    end
  endtask

  task automatic offer(logic [31:0] entry);
    px_valid      = 1'b1;
    px_data       = entry[11:0];
    px_last       = entry[12];
    px_image_last = entry[13];
  endtask

  function automatic logic next_is_pixel();
    return command_index + 1 <= command_count
        && command_kind(command_mem[command_index + 1]) == KIND_PIXEL;
  endfunction

  task automatic drive_source();
    logic [31:0] entry;
    bit          after_reset = 1'b0;
    @(negedge clk_core);
    for (command_index = 1; command_index <= command_count; command_index++) begin
      entry = command_mem[command_index];
      case (command_kind(entry))
        KIND_PIXEL: begin
          if (!after_reset) begin
            repeat (command_gap(entry)) begin
              drive_idle();
              @(negedge clk_core);
            end
          end
          after_reset = 1'b0;
          offer(entry);
          do
            @(posedge clk_core);
          while (!(px_valid && px_ready && rst_core_n));
          pixels_sent++;
          @(negedge clk_core);
        end

        // The pixel after the reset is offered while the reset lasts and in the first cycle after it
        KIND_RESET: begin
          drive_idle();
          rst_core_n = 1'b0;
          reset_count++;
          @(negedge clk_core);
          if (next_is_pixel())
            offer(command_mem[command_index + 1]);
          repeat (command_field(entry) - 1)
            @(negedge clk_core);
          rst_core_n  = 1'b1;
          after_reset = 1'b1;
        end

        KIND_DRAIN: begin
          while (expect_index <= command_field(entry)) begin
            drive_idle();
            @(negedge clk_core);
          end
        end

        default: begin
          fail($sformatf("unknown command %08h at entry %0d", entry, command_index));
        end
      endcase
    end
    drive_idle();
  endtask

  // -------------------------------------------------------------------------
  // Word sink and checker
  // -------------------------------------------------------------------------
  int          ready_mode    = READY_ALWAYS;
  int          burst_left    = 0;
  bit          burst_level   = 1'b1;
  int          words_seen    = 0;
  int          words_cut     = 0;
  longint      last_activity = 0;
  longint      stall_cycles  = 0;
  longint      hold_cycles   = 0;
  logic        reset_before  = 1'b1;
  logic        offer_before  = 1'b0;
  logic [64:0] word_before;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: cw_ready = 1'b1;
      READY_RANDOM: cw_ready = $urandom_range(99) < 60;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = burst_level ? $urandom_range(1, 40) : $urandom_range(1, 160);
        end
        burst_left--;
        cw_ready = burst_level;
      end
    endcase
  end

  always @(posedge clk_core) begin
    // No transfer while the lane is in reset
    if (!rst_core_n && !reset_before) begin
      if (px_ready)
        fail("px_ready high during reset");
      if (cw_valid)
        fail("cw_valid high during reset");
    end

    // A reset may cut off the words of the row in flight, and nothing else
    if (!rst_core_n) begin
      last_activity = cycle;
      while (expect_index <= word_count && word_mem[expect_index][65]) begin
        expect_index++;
        words_cut++;
      end
    end

    if (rst_core_n && reset_before) begin
      // A word offered and not taken stays, unchanged
      if (offer_before && !cw_valid)
        fail("cw_valid dropped before its word was taken");
      if (offer_before && cw_valid && {cw_last, cw_data} !== word_before)
        fail($sformatf("word changed while held: %h, was %h", {cw_last, cw_data}, word_before));
    end

    if (rst_core_n && cw_valid && cw_ready) begin
      last_activity = cycle;
      words_seen++;
      if ($isunknown({cw_last, cw_data})) begin
        fail($sformatf("word %0d unknown", words_seen));
      end else if (expect_index > word_count) begin
        fail($sformatf("word %0d (%h, last %0b) beyond the %0d expected", words_seen, cw_data, cw_last,
                       word_count));
      end else begin
        if (cw_data !== word_mem[expect_index][63:0] || cw_last !== word_mem[expect_index][64])
          fail($sformatf("word %0d: %h last %0b, expected %h last %0b", expect_index, cw_data, cw_last,
                         word_mem[expect_index][63:0], word_mem[expect_index][64]));
        expect_index++;
      end
    end

    if (rst_core_n && px_valid && px_ready)
      last_activity = cycle;
    if (rst_core_n && cw_valid && !cw_ready)
      hold_cycles++;
    if (rst_core_n && px_valid && !px_ready)
      stall_cycles++;

    offer_before = rst_core_n && cw_valid && !cw_ready;
    word_before  = {cw_last, cw_data};
    reset_before = rst_core_n;
  end

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------
  longint cycle_limit = 200000;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    load_vectors();

    case (test)
      "lane_rows":   ready_mode = READY_ALWAYS;
      "lane_gaps":   ready_mode = READY_RANDOM;
      "lane_images": ready_mode = READY_BURSTS;
      "lane_reset":  ready_mode = READY_BURSTS;
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test);
        $finish;
      end
    endcase

    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    drive_source();

    // Drain: every expected word, then nothing more
    while (expect_index <= word_count)
      @(posedge clk_core);
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    int expected_seen = word_count - words_cut;
    $display("run %s: %0d pixels, %0d words checked, %0d cut off by %0d resets, %0d cycles", test,
             pixels_sent, words_seen, words_cut, reset_count, cycle);
    $display("cycles with px_valid and not px_ready %0d, with cw_valid and not cw_ready %0d", stall_cycles,
             hold_cycles);
    $display("FIGURE cycles %0d", cycle);

    if (words_seen != expected_seen)
      fail($sformatf("%0d words taken, expected %0d", words_seen, expected_seen));
    if (ready_mode != READY_ALWAYS && hold_cycles < 100)
      fail($sformatf("cw_ready held a word back in only %0d cycles", hold_cycles));
    if (ready_mode == READY_BURSTS && stall_cycles < 1000)
      fail($sformatf("the source saw px_ready low in only %0d cycles", stall_cycles));
    if (test == "lane_reset" && reset_count < 2)
      fail($sformatf("%0d resets in mid-traffic, expected 2", reset_count));

    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog: a cycle limit and a limit on cycles without a transfer or reset
  always @(posedge clk_core) begin
    if (cycle > cycle_limit || cycle - last_activity > IDLE_LIMIT) begin
      $display("command %0d of %0d, %0d pixels sent, word %0d of %0d expected, %0d errors", command_index,
               command_count, pixels_sent, expect_index, word_count, errors);
      if (cycle > cycle_limit)
        $display("BENCH FAIL: watchdog, cycle limit %0d reached", cycle_limit);
      else
        $display("BENCH FAIL: watchdog, no transfer for %0d cycles", IDLE_LIMIT);
      $finish;
    end
  end

endmodule
