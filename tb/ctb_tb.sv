// ---------------------------------------------------------------------------
// ctb_tb.sv : self-checking testbench of ctb_top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ctb_tb;

  // -------------------------------------------------------------------------
  // Vector formats (tests/cases, written by model/make_cases.py)
  // -------------------------------------------------------------------------
  localparam int CMD_DEPTH        = 65536;
  localparam int LINE_DEPTH       = 1024;
  localparam int WORD_DEPTH       = 16384;
  localparam int CFG_DEPTH        = 64;

  localparam int KIND_BEAT        = 0;
  localparam int KIND_END         = 1;
  localparam int KIND_GAP         = 2;
  localparam int KIND_BARRIER     = 3;
  localparam int KIND_CONFIG      = 4;
  localparam int KIND_CONFIG_WAIT = 5;
  localparam int KIND_EVENT       = 6;
  localparam int KIND_RESUME      = 7;
  localparam int KIND_MEASURE     = 8;
  localparam int KIND_MAC_HOLD    = 9;
  localparam int KIND_REGISTER    = 10;
  localparam int KIND_CORE_PULSE  = 11;

  localparam int REGISTER_WRITE   = 0;
  localparam int REGISTER_EXPECT  = 1;

  localparam int OP_OPEN          = 1;
  localparam int OP_CLOSE         = 2;

  localparam int LINE_IMAGE_START = 0;
  localparam int LINE_IMAGE_END   = 1;
  localparam int LINE_ERROR       = 2;
  localparam int LINE_BY_LINE_END = 3;

  // -------------------------------------------------------------------------
  // Specification constants
  // -------------------------------------------------------------------------
  localparam int FRAME_WORDS_MAX  = 182;
  localparam int HEADER_BEATS     = 7;
  localparam int LANES_PER_SENSOR = 2;
  localparam int LATENCY_MAX      = 20;
  localparam int READY_AGE        = 1000;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] STREAM_BASE      = 12'h100;
  localparam logic [11:0] STREAM_STRIDE    = 12'h040;
  localparam logic [11:0] CTRL             = 12'h00;
  localparam logic [11:0] WIDTH            = 12'h04;
  localparam logic [11:0] MAC_DA_HI        = 12'h08;
  localparam logic [11:0] MAC_DA_LO        = 12'h0C;
  localparam logic [11:0] MAC_SA_HI        = 12'h10;
  localparam logic [11:0] MAC_SA_LO        = 12'h14;
  localparam logic [11:0] VLAN_TCI         = 12'h18;
  localparam logic [11:0] STREAM_ID_HI     = 12'h1C;
  localparam logic [11:0] STREAM_ID_LO     = 12'h20;
  localparam logic [11:0] SUBTYPE          = 12'h24;
  localparam logic [11:0] PRESENT_OFFSET   = 12'h28;
  localparam logic [11:0] IMAGES_SENT      = 12'h2C;
  localparam logic [11:0] IMAGES_ABORTED   = 12'h30;
  localparam logic [31:0] ID_VALUE         = 32'h4354_4201;
  localparam logic [31:0] CTRL_ENABLE      = 32'h1;
  localparam logic [31:0] CTRL_COMMIT      = 32'h2;

  localparam int MAC_READY_ALWAYS = 0;
  localparam int MAC_READY_RANDOM = 1;
  localparam int MAC_READY_BURSTS = 2;

  // -------------------------------------------------------------------------
  // Clocks, gPTP time and cycle count
  // -------------------------------------------------------------------------
  real         period_ns = 1.25;
  logic        clk_core  = 1'b0;
  logic        hclk      = 1'b0;
  logic [31:0] ptp_time_ns;
  longint      cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // hclk is offset by 0.37 ns, so that its edges never meet those of clk_core
  initial begin
    #0.37;
    forever #2.5 hclk = ~hclk;
  end

  // The time starts near 2^32 so that every stream's timestamps wrap.
  initial ptp_time_ns = 32'hFFFF_C000;

  always @(posedge clk_core) begin
    ptp_time_ns <= ptp_time_ns + 32'd1;
    cycle       <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  logic        rst_core_n = 1'b0;
  logic        hresetn    = 1'b0;

  logic        sen_valid       [2];
  logic        sen_ready       [2];
  logic [31:0] sen_data        [2];
  logic [3:0]  sen_keep        [2];
  logic        sen_frame_start [2];
  logic        sen_frame_end   [2];
  logic        sen_line_end    [2];
  logic        sen_crc_error   [2];
  logic [5:0]  sen_ops         [2];

  logic        mac_tvalid;
  logic        mac_tready = 1'b0;
  logic [63:0] mac_tdata;
  logic [7:0]  mac_tkeep;
  logic        mac_tlast;

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_out;

  // A second slave shares the bus. HREADY is the HREADYOUT of the slave that owns the data phase,
  // as the interconnect's multiplexer forms it; with neither selected the default slave is ready.
  logic        other_sel        = 1'b0;
  logic        other_data_phase = 1'b0;
  int          other_waits      = 0;
  logic        other_readyout;

  assign other_readyout = !(other_data_phase && other_waits > 0);
  assign ahb_ready      = other_data_phase ? other_readyout : ahb_readyout;

  always @(posedge hclk) begin
    if (ahb_ready) begin
      other_data_phase <= other_sel && ahb_trans[1];
      other_waits      <= other_sel ? $urandom_range(2) : 0;
    end else if (other_waits > 0) begin
      other_waits <= other_waits - 1;
    end
  end

  initial begin
    for (int s = 0; s < 2; s++) begin
      sen_valid[s]       = 1'b0;
      sen_data[s]        = '0;
      sen_keep[s]        = '0;
      sen_frame_start[s] = 1'b0;
      sen_frame_end[s]   = 1'b0;
      sen_line_end[s]    = 1'b0;
      sen_crc_error[s]   = 1'b0;
      sen_ops[s]         = '0;
    end
  end

  ctb_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .sen0_valid       (sen_valid[0]),
    .sen0_ready       (sen_ready[0]),
    .sen0_data        (sen_data[0]),
    .sen0_keep        (sen_keep[0]),
    .sen0_frame_start (sen_frame_start[0]),
    .sen0_frame_end   (sen_frame_end[0]),
    .sen0_line_end    (sen_line_end[0]),
    .sen0_crc_error   (sen_crc_error[0]),
    .sen1_valid       (sen_valid[1]),
    .sen1_ready       (sen_ready[1]),
    .sen1_data        (sen_data[1]),
    .sen1_keep        (sen_keep[1]),
    .sen1_frame_start (sen_frame_start[1]),
    .sen1_frame_end   (sen_frame_end[1]),
    .sen1_line_end    (sen_line_end[1]),
    .sen1_crc_error   (sen_crc_error[1]),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .ptp_time_ns      (ptp_time_ns),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  string        test;
  logic [51:0]  cmd_mem0  [CMD_DEPTH];
  logic [51:0]  cmd_mem1  [CMD_DEPTH];
  logic [127:0] line_mem0 [LINE_DEPTH];
  logic [127:0] line_mem1 [LINE_DEPTH];
  logic [63:0]  word_mem0 [WORD_DEPTH];
  logic [63:0]  word_mem1 [WORD_DEPTH];
  logic [255:0] cfg_mem   [CFG_DEPTH];
  int           line_count [2];

  function automatic logic [51:0] command_at(int s, int index);
    return s == 0 ? cmd_mem0[index] : cmd_mem1[index];
  endfunction

  function automatic logic [127:0] line_at(int s, int index);
    return s == 0 ? line_mem0[index + 1] : line_mem1[index + 1];
  endfunction

  function automatic logic [63:0] word_at(int s, int index);
    return s == 0 ? word_mem0[index] : word_mem1[index];
  endfunction

  // Line table fields
  function automatic int line_offset(logic [127:0] e);     return int'(e[127:96]); endfunction
  function automatic int line_words1(logic [127:0] e);     return int'(e[95:80]);  endfunction
  function automatic int line_words0(logic [127:0] e);     return int'(e[79:64]);  endfunction
  function automatic int line_config(logic [127:0] e);     return int'(e[63:56]);  endfunction
  function automatic logic [7:0] line_flags(logic [127:0] e); return e[55:48];     endfunction
  function automatic int line_number(logic [127:0] e);     return int'(e[47:32]);  endfunction

  // Configuration table fields
  function automatic logic [11:0] cfg_width(int c);          return cfg_mem[c][243:232]; endfunction
  function automatic logic        cfg_enable(int c);         return cfg_mem[c][228];     endfunction
  function automatic logic [11:0] cfg_width_written(int c);  return cfg_mem[c][227:216]; endfunction
  function automatic logic [47:0] cfg_mac_da(int c);         return cfg_mem[c][215:168]; endfunction
  function automatic logic [47:0] cfg_mac_sa(int c);         return cfg_mem[c][167:120]; endfunction
  function automatic logic [15:0] cfg_tci(int c);            return cfg_mem[c][119:104]; endfunction
  function automatic logic [63:0] cfg_stream_id(int c);      return cfg_mem[c][103:40];  endfunction
  function automatic logic [7:0]  cfg_subtype(int c);        return cfg_mem[c][39:32];   endfunction
  function automatic logic [31:0] cfg_offset(int c);         return cfg_mem[c][31:0];    endfunction

  task automatic load_vectors();
    string prefix = {"tests/cases/", test};
    cmd_mem0[0]  = '1;
    cmd_mem1[0]  = '1;
    line_mem0[0] = '1;
    line_mem1[0] = '1;
    cfg_mem[0]   = '1;
    $readmemh({prefix, "_s0_cmd.hex"}, cmd_mem0);
    $readmemh({prefix, "_s1_cmd.hex"}, cmd_mem1);
    $readmemh({prefix, "_s0_line.hex"}, line_mem0);
    $readmemh({prefix, "_s1_line.hex"}, line_mem1);
    $readmemh({prefix, "_s0_word.hex"}, word_mem0);
    $readmemh({prefix, "_s1_word.hex"}, word_mem1);
    $readmemh({prefix, "_cfg.hex"}, cfg_mem);
    if (&cmd_mem0[0] || &cmd_mem1[0] || &line_mem0[0] || &line_mem1[0] || &cfg_mem[0]) begin
      $display("BENCH FAIL: vectors of test '%s' missing under tests/cases", test);
      $finish;
    end
    line_count[0] = int'(line_mem0[0][31:0]);
    line_count[1] = int'(line_mem1[0][31:0]);
  endtask

  // -------------------------------------------------------------------------
  // Error reporting
  // -------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 30)
      $display("ERROR: further errors not printed");
  endfunction

  // -------------------------------------------------------------------------
  // Run state shared by the processes below
  // -------------------------------------------------------------------------
  int   mac_ready_mode   = MAC_READY_ALWAYS;
  int   sensor_gap_mode  = 0;
  bit   register_readback = 1'b0;
  bit   core_reset_window = 1'b0;
  bit   core_reset_done   = 1'b0;
  bit   driver_done   [2] = '{1'b0, 1'b0};
  bit   driver_parked [2] = '{1'b0, 1'b0};
  int   barrier_reached [2] = '{0, 0};
  bit   jump_request  [2] = '{1'b0, 1'b0};
  bit   event_seen    [8];
  bit   measure_on    [2] = '{1'b0, 1'b0};
  int   driver_index  [2] = '{0, 0};
  longint mac_hold_until  = 0;

  // Expected-line pointers: lines opened by a first beat, closed by a last beat, checked by frames
  int   opened  [2] = '{0, 0};
  int   closed  [2] = '{0, 0};
  int   checked [2] = '{0, 0};

  longint      start_time  [2][LINE_DEPTH];
  longint      end_time    [2][LINE_DEPTH];
  longint      end_cycle   [2][LINE_DEPTH];
  bit          end_quiet   [2][LINE_DEPTH];

  // -------------------------------------------------------------------------
  // AHB-Lite master
  // -------------------------------------------------------------------------
  bit  ahb_busy = 1'b0;
  int  ahb_accesses = 0;

  task automatic ahb_lock();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  // Bus values as seen at each rising hclk edge. The master drives on falling edges and decides
  // from these samples, so that no process reads a port in the time step of its own clock edge.
  logic        ahb_edge_ready   = 1'b0;
  logic        ahb_edge_resp    = 1'b0;
  logic [31:0] ahb_edge_rdata   = '0;
  logic        ahb_edge_hresetn = 1'b0;

  always @(posedge hclk) begin
    ahb_edge_ready   <= ahb_ready;
    ahb_edge_resp    <= ahb_resp;
    ahb_edge_rdata   <= ahb_rdata;
    ahb_edge_hresetn <= hresetn;
  end

  // One access, address phase then data phase. An hclk reset ends it as aborted. With now set,
  // the address phase is driven at once, so that it meets the first hclk edge after a reset.
  task automatic ahb_access(input  logic        now,
                            input  logic        write,
                            input  logic [11:0] address,
                            input  logic [2:0]  size,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        error,
                            output logic        aborted);
    int waited = 0;
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    if (!now)
      @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = address;
    ahb_write = write;
    ahb_size  = size;

    // Address phase
    do begin
      @(negedge hclk);
      waited++;
      if (!ahb_edge_hresetn)
        aborted = 1'b1;
    end while (!aborted && !ahb_edge_ready && waited < 4000);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? wdata : 32'h0;
    if (aborted)
      return;
    if (waited >= 4000) begin
      fail($sformatf("AHB address phase to 0x%03h never accepted", address));
      return;
    end

    // Data phase
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
      if (!ahb_edge_hresetn)
        aborted = 1'b1;
    end while (!aborted && !ahb_edge_ready && waited < 4000);
    if (aborted)
      return;
    if (waited >= 4000) begin
      fail($sformatf("AHB access to 0x%03h hangs", address));
      return;
    end
    rdata = ahb_edge_rdata;
    error = ahb_edge_resp;
    ahb_accesses++;
  endtask

  function automatic string response(logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic string outcome(logic aborted);
    return aborted ? "cut" : "completed";
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_lock();
    ahb_access(1'b0, 1'b1, address, 3'd2, value, rdata, error, aborted);
    ahb_unlock();
    if (error || aborted)
      fail($sformatf("write of 0x%08h to 0x%03h: %s", value, address, aborted ? "aborted" : "ERROR"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic aborted;
    ahb_lock();
    ahb_access(1'b0, 1'b0, address, 3'd2, 32'h0, value, error, aborted);
    ahb_unlock();
    if (error || aborted)
      fail($sformatf("read of 0x%03h: %s", address, aborted ? "aborted" : "ERROR"));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // An ERROR response takes two cycles, the first with HREADYOUT low.
  logic ahb_readyout_last = 1'b1;
  logic ahb_resp_last     = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && ahb_readyout && ahb_resp && !(ahb_resp_last && !ahb_readyout_last))
      fail("AHB ERROR response without its first cycle");
    ahb_readyout_last <= ahb_readyout;
    ahb_resp_last     <= ahb_resp;
  end

  // A bus that holds ahb_readyout low for more than HANG_CYCLES hclk cycles hangs
  localparam int HANG_CYCLES = 200;

  int readyout_low_run = 0;
  int readyout_low_max = 0;

  always @(posedge hclk) begin
    if (hresetn && ahb_readyout === 1'b0) begin
      readyout_low_run <= readyout_low_run + 1;
      if (readyout_low_run + 1 > readyout_low_max)
        readyout_low_max <= readyout_low_run + 1;
      if (readyout_low_run + 1 == HANG_CYCLES + 1)
        fail($sformatf("ahb_readyout low for more than %0d hclk cycles", HANG_CYCLES));
    end else begin
      readyout_low_run <= 0;
    end
  end

  // -------------------------------------------------------------------------
  // Stream register programming
  // -------------------------------------------------------------------------
  localparam int POST_DEPTH = 64;

  logic [51:0] config_post [2][POST_DEPTH];
  int config_head [2] = '{0, 0};
  int config_tail [2] = '{0, 0};

  function automatic logic [11:0] stream_reg(int s, logic [11:0] offset);
    return STREAM_BASE + STREAM_STRIDE * 12'(s) + offset;
  endfunction

  task automatic write_config(int s, int c);
    reg_write(stream_reg(s, WIDTH),          {20'h0, cfg_width_written(c)});
    reg_write(stream_reg(s, MAC_DA_HI),      {16'h0, cfg_mac_da(c)[47:32]});
    reg_write(stream_reg(s, MAC_DA_LO),      cfg_mac_da(c)[31:0]);
    reg_write(stream_reg(s, MAC_SA_HI),      {16'h0, cfg_mac_sa(c)[47:32]});
    reg_write(stream_reg(s, MAC_SA_LO),      cfg_mac_sa(c)[31:0]);
    reg_write(stream_reg(s, VLAN_TCI),       {16'h0, cfg_tci(c)});
    reg_write(stream_reg(s, STREAM_ID_HI),   cfg_stream_id(c)[63:32]);
    reg_write(stream_reg(s, STREAM_ID_LO),   cfg_stream_id(c)[31:0]);
    reg_write(stream_reg(s, SUBTYPE),        {24'h0, cfg_subtype(c)});
    reg_write(stream_reg(s, PRESENT_OFFSET), cfg_offset(c));
    reg_write(stream_reg(s, CTRL),           CTRL_COMMIT | 32'(cfg_enable(c)));
    if (register_readback)
      check_config(s, c, 1'b1, "configuration read back");
  endtask

  task automatic check_config(int s, int c, logic commit, string what);
    reg_expect(stream_reg(s, CTRL),           {30'h0, commit, cfg_enable(c)},  what);
    reg_expect(stream_reg(s, WIDTH),          {20'h0, cfg_width(c)},           what);
    reg_expect(stream_reg(s, MAC_DA_HI),      {16'h0, cfg_mac_da(c)[47:32]},   what);
    reg_expect(stream_reg(s, MAC_DA_LO),      cfg_mac_da(c)[31:0],             what);
    reg_expect(stream_reg(s, MAC_SA_HI),      {16'h0, cfg_mac_sa(c)[47:32]},   what);
    reg_expect(stream_reg(s, MAC_SA_LO),      cfg_mac_sa(c)[31:0],             what);
    reg_expect(stream_reg(s, VLAN_TCI),       {16'h0, cfg_tci(c)},             what);
    reg_expect(stream_reg(s, STREAM_ID_HI),   cfg_stream_id(c)[63:32],         what);
    reg_expect(stream_reg(s, STREAM_ID_LO),   cfg_stream_id(c)[31:0],          what);
    reg_expect(stream_reg(s, SUBTYPE),        {24'h0, cfg_subtype(c)},         what);
    reg_expect(stream_reg(s, PRESENT_OFFSET), cfg_offset(c),                   what);
  endtask

  // Posts of one stream are served in order: whole configurations, single writes and reads
  task automatic config_server(int s);
    logic [51:0] post;
    forever begin
      while (config_head[s] == config_tail[s])
        @(negedge hclk);
      post = config_post[s][config_tail[s] % POST_DEPTH];
      if (int'(post[51:48]) == KIND_CONFIG)
        write_config(s, int'(post[7:0]));
      else if (int'(post[47:40]) == REGISTER_WRITE)
        reg_write(stream_reg(s, {4'h0, post[39:32]}), post[31:0]);
      else
        reg_expect(stream_reg(s, {4'h0, post[39:32]}), post[31:0],
                   $sformatf("stream %0d register read at command %0d", s, config_tail[s]));
      config_tail[s]++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sensor drivers
  // -------------------------------------------------------------------------
  // Handshakes as seen at each rising clk_core edge; the drivers act on falling edges.
  logic sen_taken [2] = '{1'b0, 1'b0};

  always @(posedge clk_core)
    for (int s = 0; s < 2; s++)
      sen_taken[s] <= sen_valid[s] && sen_ready[s];

  task automatic present_beat(int s, logic [51:0] command);
    sen_valid[s]       = 1'b1;
    sen_data[s]        = command[31:0];
    sen_keep[s]        = command[35:32];
    sen_frame_start[s] = command[36];
    sen_line_end[s]    = command[37];
    sen_frame_end[s]   = command[38];
    sen_crc_error[s]   = command[39];
    sen_ops[s]         = command[47:42];
  endtask

  task automatic idle_sensor(int s);
    sen_valid[s] = 1'b0;
    sen_ops[s]   = '0;
  endtask

  function automatic bit both_drained();
    return opened[0] == checked[0] && opened[1] == checked[1]
        && config_head[0] == config_tail[0] && config_head[1] == config_tail[1];
  endfunction

  task automatic sensor_gap(int s);
    int length = 0;
    case (sensor_gap_mode)
      1: if ($urandom_range(99) < 20) length = $urandom_range(4, 1);
      2: begin
        if ($urandom_range(99) < 30)  length = $urandom_range(3, 1);
        if ($urandom_range(999) < 4)  length = $urandom_range(300, 20);
      end
      default: length = 0;
    endcase
    if (length > 0) begin
      idle_sensor(s);
      repeat (length) @(negedge clk_core);
    end
  endtask

  // On a core reset the driver leaves its image and goes on after the next RESUME command.
  task automatic jump_to_resume(int s, inout int index);
    logic [51:0] command;
    idle_sensor(s);
    do begin
      index++;
      command = command_at(s, index);
    end while (int'(command[51:48]) != KIND_RESUME && int'(command[51:48]) != KIND_END
               && index < CMD_DEPTH - 1);
    if (int'(command[51:48]) == KIND_RESUME) begin
      opened[s]  = int'(command[31:0]);
      closed[s]  = int'(command[31:0]);
      checked[s] = int'(command[31:0]);
    end
    jump_request[s] = 1'b0;
  endtask

  task automatic drive_stream(int s);
    int          index = 0;
    logic [51:0] command;
    int          kind;
    @(negedge clk_core);
    forever begin
      driver_index[s] = index;
      command = command_at(s, index);
      kind    = int'(command[51:48]);
      if (jump_request[s] && kind != KIND_RESUME) begin
        jump_to_resume(s, index);
        continue;
      end
      case (kind)
        KIND_BEAT: begin
          present_beat(s, command);
          do @(negedge clk_core);
          while (!sen_taken[s] && !jump_request[s]);
          if (jump_request[s] && !sen_taken[s])
            continue;
          index++;
          sensor_gap(s);
        end
        KIND_END: begin
          idle_sensor(s);
          driver_parked[s] = 1'b1;
          driver_done[s]   = 1'b1;
          break;
        end
        KIND_GAP: begin
          idle_sensor(s);
          repeat (int'(command[31:0])) @(negedge clk_core);
          index++;
        end
        KIND_BARRIER: begin
          idle_sensor(s);
          driver_parked[s]   = 1'b1;
          barrier_reached[s] = int'(command[31:0]);
          while (barrier_reached[1 - s] < barrier_reached[s] || !both_drained())
            @(negedge clk_core);
          driver_parked[s] = 1'b0;
          index++;
        end
        KIND_CONFIG,
        KIND_REGISTER: begin
          idle_sensor(s);
          if (config_head[s] - config_tail[s] >= POST_DEPTH)
            fail($sformatf("stream %0d: more than %0d register posts waiting", s, POST_DEPTH));
          config_post[s][config_head[s] % POST_DEPTH] = command;
          config_head[s]++;
          index++;
        end
        KIND_CORE_PULSE: begin
          idle_sensor(s);
          core_reset_pulse(int'(command[31:0]));
          index++;
        end
        KIND_CONFIG_WAIT: begin
          idle_sensor(s);
          while (config_head[s] != config_tail[s])
            @(negedge clk_core);
          index++;
        end
        KIND_EVENT: begin
          event_seen[command[2:0]] = 1'b1;
          index++;
        end
        KIND_RESUME: begin
          idle_sensor(s);
          driver_parked[s] = 1'b1;
          while (!jump_request[s] && !core_reset_done)
            @(negedge clk_core);
          if (jump_request[s]) begin
            opened[s]  = int'(command[31:0]);
            closed[s]  = int'(command[31:0]);
            checked[s] = int'(command[31:0]);
            jump_request[s] = 1'b0;
          end
          while (!core_reset_done)
            @(negedge clk_core);
          driver_parked[s] = 1'b0;
          index++;
        end
        KIND_MEASURE: begin
          measure_on[s] = command[0];
          index++;
        end
        KIND_MAC_HOLD: begin
          if (cycle + longint'(command[31:0]) > mac_hold_until)
            mac_hold_until = cycle + longint'(command[31:0]);
          index++;
        end
        default: begin
          fail($sformatf("stream %0d: unknown command %013h at %0d", s, command, index));
          break;
        end
      endcase
    end
  endtask

  // -------------------------------------------------------------------------
  // Sensor monitor: beat times, line ends and throughput
  // -------------------------------------------------------------------------
  longint image_first_cycle [2];
  longint image_bytes       [2];
  bit     image_measured    [2] = '{1'b0, 1'b0};
  longint measured_cycles   [2] = '{0, 0};
  longint measured_bytes    [2] = '{0, 0};
  longint last_activity     = 0;

  function automatic bit stream_quiet(int s);
    return driver_parked[s] && opened[s] == checked[s];
  endfunction

  function automatic int keep_bytes(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic void take_beat(int s);
    int op;
    for (int slot = 0; slot < 3; slot++) begin
      op = int'(sen_ops[s][2 * slot +: 2]);
      if (op == OP_OPEN) begin
        start_time[s][opened[s]] = longint'(ptp_time_ns);
        opened[s]++;
      end else if (op == OP_CLOSE) begin
        end_time[s][closed[s]]  = longint'(ptp_time_ns);
        end_cycle[s][closed[s]] = cycle;
        end_quiet[s][closed[s]] = mac_ready_mode == MAC_READY_ALWAYS && stream_quiet(1 - s);
        closed[s]++;
      end
    end

    if (sen_frame_start[s]) begin
      image_measured[s]    = measure_on[s];
      image_first_cycle[s] = cycle;
      image_bytes[s]       = 0;
    end
    image_bytes[s] += longint'(keep_bytes(sen_keep[s]));
    if (sen_line_end[s] && sen_frame_end[s] && image_measured[s]) begin
      measured_cycles[s] += cycle - image_first_cycle[s] + 1;
      measured_bytes[s]  += image_bytes[s];
      image_measured[s]   = 1'b0;
    end
    last_activity = cycle;
  endfunction

  int     lines_queued_max = 0;

  always @(posedge clk_core)
    for (int s = 0; s < 2; s++)
      if (closed[s] - checked[s] > lines_queued_max)
        lines_queued_max = closed[s] - checked[s];

  longint sensor_stall_cycles = 0;
  longint mac_stall_cycles    = 0;
  int     sensor_stall_run [2] = '{0, 0};
  int     sensor_stall_max    = 0;

  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      if (sen_valid[s] && sen_ready[s] && !core_reset_window)
        take_beat(s);
      if (sen_valid[s] && !sen_ready[s] && rst_core_n) begin
        sensor_stall_cycles++;
        sensor_stall_run[s]++;
        if (sensor_stall_run[s] > sensor_stall_max)
          sensor_stall_max = sensor_stall_run[s];
      end else begin
        sensor_stall_run[s] = 0;
      end
    end
    if (mac_tvalid && !mac_tready)
      mac_stall_cycles++;
  end

  // -------------------------------------------------------------------------
  // MAC ready
  // -------------------------------------------------------------------------
  int ready_run = 0;

  always @(posedge clk_core) begin
    if (cycle < mac_hold_until) begin
      mac_tready <= 1'b0;
    end else begin
      case (mac_ready_mode)
        MAC_READY_RANDOM: mac_tready <= $urandom_range(99) < 55;
        MAC_READY_BURSTS: begin
          if (ready_run > 0) begin
            ready_run <= ready_run - 1;
          end else if (mac_tready) begin
            mac_tready <= 1'b0;
            ready_run  <= $urandom_range(99) < 8 ? $urandom_range(5000, 800) : $urandom_range(64, 1);
          end else begin
            mac_tready <= 1'b1;
            ready_run  <= $urandom_range(200, 1);
          end
        end
        default: mac_tready <= 1'b1;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Frame receiver and checker
  // -------------------------------------------------------------------------
  logic [63:0] frame_beat [256];
  longint      frame_beat_cycle [256];
  int          frame_beats       = 0;
  longint      frame_first_cycle = 0;
  int          frames_seen       = 0;
  int          frames_full       = 0;
  int          words_after_full [2] = '{0, 0};
  bit          previous_full    [2] = '{1'b0, 1'b0};
  int          frame_sequence   [2]    = '{0, 0};
  int          segment    [2]    = '{0, 0};
  int          cursor0    [2]    = '{0, 0};
  int          cursor1    [2]    = '{0, 0};
  int          sent_count    [2] = '{0, 0};
  int          aborted_count [2] = '{0, 0};
  int          latency_max   = -1;
  int          latency_lines = 0;
  int          closing_words_max = 0;
  int          previous_stream   = -1;
  longint      previous_decision = 0;
  int          round_robin_turns = 0;

  function automatic logic [7:0] frame_byte(int n);
    return frame_beat[n / 8][8 * (n % 8) +: 8];
  endfunction

  function automatic logic [63:0] frame_field(int first, int count);
    logic [63:0] value = '0;
    for (int n = 0; n < count; n++)
      value = {value[55:0], frame_byte(first + n)};
    return value;
  endfunction

  function automatic void expect_field(int s, int line, int seg, string name, logic [63:0] seen,
                                       logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("stream %0d line %0d segment %0d: %s is 0x%0h, expected 0x%0h",
                     s, line, seg, name, seen, expected));
  endfunction

  function automatic int frame_stream();
    logic [63:0] stream_id = frame_field(22, 8);
    for (int s = 0; s < 2; s++)
      if (checked[s] < line_count[s] && checked[s] < opened[s]
          && cfg_stream_id(line_config(line_at(s, checked[s]))) == stream_id)
        return s;
    return -1;
  endfunction

  // Round robin (FA-FN-01). The arbiter picks the next frame after it has taken the last beat of
  // the previous one, which the two-beat output register holds no earlier than the take of that
  // frame's third beat from the end. A line of the other stream whose last beat was taken
  // READY_AGE cycles before that has a frame ready, so the same stream must not go twice.
  function automatic void check_round_robin(int s);
    int other = 1 - s;
    if (previous_stream >= 0 && closed[other] > checked[other]
        && end_cycle[other][checked[other]] + READY_AGE <= previous_decision) begin
      round_robin_turns++;
      if (previous_stream == s)
        fail($sformatf("stream %0d sent two frames in a row while stream %0d had line %0d ready since cycle %0d",
                       s, other, checked[other], end_cycle[other][checked[other]]));
    end
    previous_stream   = s;
    previous_decision = frame_beat_cycle[frame_beats - 3];
  endfunction

  function automatic void check_frame();
    int            s;
    int            line;
    logic [127:0]  entry;
    int            c;
    int            n0;
    int            n1;
    int            words0;
    int            words1;
    int            base;
    logic [7:0]    flags;
    logic [7:0]    expected_flags;
    bit            closing;
    longint        gptp;
    logic [63:0]   word;
    logic [63:0]   expected;
    int            lane;
    int            position;
    int            mismatches;
    int            latency;
    logic [31:0]   presented;

    frames_seen++;
    if (frame_beats < HEADER_BEATS) begin
      fail($sformatf("frame of %0d beats, shorter than its header", frame_beats));
      return;
    end
    s = frame_stream();
    if (s < 0) begin
      fail($sformatf("frame with stream_id 0x%016h and line %0d matches no expected line",
                     frame_field(22, 8), frame_field(42, 2)));
      return;
    end
    check_round_robin(s);
    line    = checked[s];
    entry   = line_at(s, line);
    c       = line_config(entry);
    n0      = int'(frame_field(44, 2));
    n1      = int'(frame_field(46, 2));
    words0  = line_words0(entry);
    words1  = line_words1(entry);
    base    = line_offset(entry);
    flags   = frame_byte(48);
    closing = flags[3];

    // Ethernet and VLAN header
    expect_field(s, line, segment[s], "destination MAC", frame_field(0, 6), 64'(cfg_mac_da(c)));
    expect_field(s, line, segment[s], "source MAC", frame_field(6, 6), 64'(cfg_mac_sa(c)));
    expect_field(s, line, segment[s], "TPID", frame_field(12, 2), 64'h8100);
    expect_field(s, line, segment[s], "TCI", frame_field(14, 2), 64'(cfg_tci(c)));
    expect_field(s, line, segment[s], "EtherType", frame_field(16, 2), 64'h22F0);

    // AVTP common stream header
    expect_field(s, line, segment[s], "subtype", frame_field(18, 1), 64'(cfg_subtype(c)));
    expect_field(s, line, segment[s], "sv, version, mr, tv", frame_field(19, 1), 64'h81);
    expect_field(s, line, segment[s], "sequence_num", frame_field(20, 1), 64'(frame_sequence[s] % 256));
    expect_field(s, line, segment[s], "reserved, tu", frame_field(21, 1), 64'h0);
    expect_field(s, line, segment[s], "stream_id", frame_field(22, 8), cfg_stream_id(c));
    expect_field(s, line, segment[s], "gateway_info", frame_field(34, 4), 64'h0);
    expect_field(s, line, segment[s], "stream_data_length", frame_field(38, 2), 64'(14 + 8 * (n0 + n1)));
    expect_field(s, line, segment[s], "format specific", frame_field(40, 2), 64'h0);

    // Payload header
    expect_field(s, line, segment[s], "line number", frame_field(42, 2), 64'(line_number(entry)));
    expect_field(s, line, segment[s], "segment", frame_field(49, 1), 64'(segment[s] % 256));
    expect_field(s, line, segment[s], "width", frame_field(50, 2), 64'(cfg_width(c)));
    expect_field(s, line, segment[s], "reserved", frame_field(52, 4), 64'h0);
    expected_flags = {4'(LANES_PER_SENSOR), closing, 3'b000};
    expected_flags[0] = line_flags(entry)[LINE_IMAGE_START];
    if (closing) begin
      expected_flags[1] = line_flags(entry)[LINE_IMAGE_END];
      expected_flags[2] = line_flags(entry)[LINE_ERROR];
    end
    expect_field(s, line, segment[s], "flags", 64'(flags), 64'(expected_flags));

    // Length (DR-03) and beat count
    if (n0 + n1 > FRAME_WORDS_MAX)
      fail($sformatf("stream %0d line %0d segment %0d: %0d words, more than 182",
                     s, line, segment[s], n0 + n1));
    if (n0 + n1 == FRAME_WORDS_MAX)
      frames_full++;
    if (frame_beats != HEADER_BEATS + n0 + n1 || cursor0[s] + n0 > words0 || cursor1[s] + n1 > words1) begin
      if (frame_beats != HEADER_BEATS + n0 + n1)
        fail($sformatf("stream %0d line %0d segment %0d: %0d beats for n0 = %0d, n1 = %0d",
                       s, line, segment[s], frame_beats, n0, n1));
      else
        fail($sformatf("stream %0d line %0d segment %0d: n0 = %0d, n1 = %0d beyond the line's %0d + %0d words (%0d + %0d sent)",
                       s, line, segment[s], n0, n1, words0, words1, cursor0[s], cursor1[s]));
      frame_sequence[s]++;
      segment[s]++;
      return;
    end

    // Payload: the next words of lane 2s, then of lane 2s+1
    mismatches = 0;
    for (int k = 0; k < n0 + n1; k++) begin
      word     = frame_field(56 + 8 * k, 8);
      lane     = k < n0 ? 0 : 1;
      position = k < n0 ? cursor0[s] + k : cursor1[s] + k - n0;
      expected = word_at(s, base + (k < n0 ? 0 : words0) + position);
      if (word !== expected) begin
        if (mismatches == 0)
          fail($sformatf("stream %0d line %0d segment %0d: lane %0d word %0d is %016h, expected %016h",
                         s, line, segment[s], 2 * s + lane, position, word, expected));
        mismatches++;
      end
    end
    if (mismatches > 1)
      fail($sformatf("stream %0d line %0d segment %0d: %0d of %0d payload words differ",
                     s, line, segment[s], mismatches, n0 + n1));
    cursor0[s] += n0;
    cursor1[s] += n1;

    // Timestamp: first beat of the line, or its last beat for the closing frame
    if (closing && closed[s] <= line)
      fail($sformatf("stream %0d line %0d: closing frame before the line's last beat", s, line));
    gptp     = closing ? end_time[s][line] : start_time[s][line];
    presented = 32'(gptp) + cfg_offset(c);
    expect_field(s, line, segment[s], "avtp_timestamp", frame_field(30, 4), 64'(presented));

    // A line's last word that waited behind a full frame
    if (closing && previous_full[s] && n0 + n1 == 1)
      words_after_full[s]++;
    previous_full[s] = !closing && n0 + n1 == FRAME_WORDS_MAX;

    frame_sequence[s]++;
    segment[s]++;
    if (!closing)
      return;

    // Closing frame: all words of the line are sent
    if (cursor0[s] != words0 || cursor1[s] != words1)
      fail($sformatf("stream %0d line %0d: closing frame after %0d + %0d of %0d + %0d words",
                     s, line, cursor0[s], cursor1[s], words0, words1));
    if (flags[1]) begin
      if (flags[2])
        aborted_count[s]++;
      else
        sent_count[s]++;
    end

    if (line_flags(entry)[LINE_BY_LINE_END] && end_quiet[s][line] && stream_quiet(1 - s)) begin
      latency = int'(frame_first_cycle - end_cycle[s][line]);
      latency_lines++;
      if (latency > latency_max)
        latency_max = latency;
      if (n0 + n1 > closing_words_max)
        closing_words_max = n0 + n1;
    end

    checked[s]++;
    segment[s] = 0;
    cursor0[s] = 0;
    cursor1[s] = 0;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n || core_reset_window) begin
      frame_beats     = 0;
      previous_stream = -1;
    end else if (mac_tvalid && mac_tready) begin
      if (frame_beats == 0)
        frame_first_cycle = cycle;
      if (mac_tkeep !== 8'hFF)
        fail($sformatf("mac_tkeep 0x%02h", mac_tkeep));
      if (frame_beats < 256) begin
        frame_beat[frame_beats]       = mac_tdata;
        frame_beat_cycle[frame_beats] = cycle;
      end
      frame_beats++;
      if (frame_beats > HEADER_BEATS + FRAME_WORDS_MAX && !mac_tlast) begin
        fail("frame longer than 189 beats without mac_tlast");
        frame_beats = 0;
      end
      if (mac_tlast) begin
        check_frame();
        frame_beats = 0;
      end
      last_activity = cycle;
    end
  end

  // -------------------------------------------------------------------------
  // Interface rules
  // -------------------------------------------------------------------------
  logic        mac_hold = 1'b0;
  logic [63:0] mac_tdata_held;
  logic        mac_tlast_held;
  logic        mac_in_frame = 1'b0;
  logic        sen_hold [2] = '{1'b0, 1'b0};
  int          reset_low_cycles = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n || core_reset_window) begin
      mac_hold     <= 1'b0;
      mac_in_frame <= 1'b0;
    end else begin
      // A frame leaves without gaps once its first beat is taken (IF-MC-02)
      if (mac_in_frame && !mac_tvalid)
        fail("mac_tvalid low inside a frame");
      if (mac_tvalid && mac_tready)
        mac_in_frame <= !mac_tlast;
      if (mac_hold && !mac_tvalid)
        fail("mac_tvalid fell before its beat was taken");
      if (mac_hold && mac_tvalid && (mac_tdata !== mac_tdata_held || mac_tlast !== mac_tlast_held))
        fail("mac_tdata or mac_tlast changed while mac_tready was low");
      mac_hold       <= mac_tvalid && !mac_tready;
      mac_tdata_held <= mac_tdata;
      mac_tlast_held <= mac_tlast;
    end
    if (mac_tvalid === 1'bx || sen_ready[0] === 1'bx || sen_ready[1] === 1'bx)
      if (rst_core_n && !core_reset_window)
        fail("mac_tvalid or sen*_ready unknown");

    // While the core reset lasts no port takes or offers a transfer
    reset_low_cycles <= rst_core_n ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles >= 4 && (sen_ready[0] || sen_ready[1] || mac_tvalid))
      fail("sen*_ready or mac_tvalid high during the core reset");
  end

  // -------------------------------------------------------------------------
  // Register checks of the register_writes run
  // -------------------------------------------------------------------------
  task automatic check_reset_values(string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CONFIG, 32'(LANES_PER_SENSOR), what);
    for (int s = 0; s < 2; s++) begin
      reg_expect(stream_reg(s, CTRL),           32'h0,      what);
      reg_expect(stream_reg(s, WIDTH),          32'h0F00,   what);
      reg_expect(stream_reg(s, MAC_DA_HI),      32'h0,      what);
      reg_expect(stream_reg(s, MAC_DA_LO),      32'h0,      what);
      reg_expect(stream_reg(s, MAC_SA_HI),      32'h0,      what);
      reg_expect(stream_reg(s, MAC_SA_LO),      32'h0,      what);
      reg_expect(stream_reg(s, VLAN_TCI),       32'h0,      what);
      reg_expect(stream_reg(s, STREAM_ID_HI),   32'h0,      what);
      reg_expect(stream_reg(s, STREAM_ID_LO),   32'h0,      what);
      reg_expect(stream_reg(s, SUBTYPE),        32'h3,      what);
      reg_expect(stream_reg(s, PRESENT_OFFSET), 32'h0,      what);
      reg_expect(stream_reg(s, IMAGES_SENT),    32'h0,      what);
      reg_expect(stream_reg(s, IMAGES_ABORTED), 32'h0,      what);
    end
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [7] = '{12'h008, 12'h0FC, 12'h134, 12'h13C, 12'h174, 12'h180, 12'hFFC};
    logic [31:0] value;
    logic        error;
    logic        aborted;

    check_reset_values("reset value");

    // Bits not named read 0
    reg_write(stream_reg(1, MAC_DA_HI), 32'hFFFF_FFFF);
    reg_expect(stream_reg(1, MAC_DA_HI), 32'h0000_FFFF, "MAC_DA_HI bits 31:16");
    reg_write(stream_reg(1, VLAN_TCI), 32'hFFFF_FFFF);
    reg_expect(stream_reg(1, VLAN_TCI), 32'h0000_FFFF, "VLAN_TCI bits 31:16");
    reg_write(stream_reg(1, SUBTYPE), 32'hFFFF_FF5A);
    reg_expect(stream_reg(1, SUBTYPE), 32'h0000_005A, "SUBTYPE bits 31:8");
    reg_write(stream_reg(1, CTRL), 32'hFFFF_FFFC);
    reg_expect(stream_reg(1, CTRL), 32'h0, "CTRL bits 31:2");

    // COMMIT is set by a write of 1 and kept by a write of 0
    reg_write(stream_reg(1, CTRL), 32'hFFFF_FFFE);
    reg_expect(stream_reg(1, CTRL), CTRL_COMMIT, "CTRL.COMMIT after a write of 1");
    reg_write(stream_reg(1, CTRL), 32'h0);
    reg_expect(stream_reg(1, CTRL), CTRL_COMMIT, "CTRL.COMMIT after a write of 0");

    // WIDTH limits and bit 0
    reg_write(stream_reg(0, WIDTH), 32'd3841);
    reg_expect(stream_reg(0, WIDTH), 32'd3840, "WIDTH above 3840");
    reg_write(stream_reg(0, WIDTH), 32'd4095);
    reg_expect(stream_reg(0, WIDTH), 32'd3840, "WIDTH 4095");
    reg_write(stream_reg(0, WIDTH), 32'd0);
    reg_expect(stream_reg(0, WIDTH), 32'd2, "WIDTH 0");
    reg_write(stream_reg(0, WIDTH), 32'd1);
    reg_expect(stream_reg(0, WIDTH), 32'd2, "WIDTH 1");
    reg_write(stream_reg(0, WIDTH), 32'd1001);
    reg_expect(stream_reg(0, WIDTH), 32'd1000, "WIDTH bit 0");

    // Read-only registers keep their values
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(stream_reg(0, IMAGES_SENT), 32'h1234);
    reg_expect(stream_reg(0, IMAGES_SENT), 32'h0, "IMAGES_SENT after a write");

    // Unmapped addresses read 0 and take no write
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(stream_reg(0, WIDTH), 32'd1000, "WIDTH after unmapped writes");

    // Sizes other than 32 bits end with ERROR and change nothing
    ahb_lock();
    ahb_access(1'b0, 1'b1, stream_reg(0, WIDTH), 3'd0, 32'd64, value, error, aborted);
    ahb_unlock();
    if (!error)
      fail("byte write got no ERROR response");
    ahb_lock();
    ahb_access(1'b0, 1'b1, stream_reg(0, WIDTH), 3'd1, 32'd128, value, error, aborted);
    ahb_unlock();
    if (!error)
      fail("halfword write got no ERROR response");
    ahb_lock();
    ahb_access(1'b0, 1'b0, REG_ID, 3'd1, 32'd0, value, error, aborted);
    ahb_unlock();
    if (!error)
      fail("halfword read got no ERROR response");
    reg_expect(stream_reg(0, WIDTH), 32'd1000, "WIDTH after ERROR writes");
    reg_write(stream_reg(0, WIDTH), 32'h0F00);
    reg_write(stream_reg(1, MAC_DA_HI), 32'h0);
    reg_write(stream_reg(1, VLAN_TCI), 32'h0);
    reg_write(stream_reg(1, SUBTYPE), 32'h3);
  endtask

  // -------------------------------------------------------------------------
  // Pipelined AHB-Lite transfers of the register_writes run
  // -------------------------------------------------------------------------
  localparam int PIPE_DEPTH   = 40;
  localparam int TARGET_OURS  = 0;
  localparam int TARGET_OTHER = 1;
  localparam int TARGET_IDLE  = 2;

  int          pipe_count = 0;
  int          pipe_target   [PIPE_DEPTH];
  logic        pipe_write    [PIPE_DEPTH];
  logic        pipe_sequence [PIPE_DEPTH];
  logic [11:0] pipe_address  [PIPE_DEPTH];
  logic [2:0]  pipe_size     [PIPE_DEPTH];
  logic [31:0] pipe_wdata    [PIPE_DEPTH];
  logic [31:0] pipe_expected [PIPE_DEPTH];
  logic        pipe_check    [PIPE_DEPTH];
  logic        pipe_error    [PIPE_DEPTH];

  function automatic void pipe_add(int target, logic write, logic [11:0] address, logic [2:0] size,
                                   logic [31:0] data, logic check, logic sequential = 1'b0);
    pipe_target[pipe_count]   = target;
    pipe_write[pipe_count]    = write;
    pipe_sequence[pipe_count] = sequential;
    pipe_address[pipe_count]  = address;
    pipe_size[pipe_count]     = size;
    pipe_wdata[pipe_count]    = write ? data : 32'h0;
    pipe_expected[pipe_count] = data;
    pipe_check[pipe_count]    = check;
    pipe_error[pipe_count]    = target == TARGET_OURS && (size != 3'd2 || address[1:0] != 2'b00);
    pipe_count++;
  endfunction

  task automatic drive_address_phase(int index);
    if (index >= pipe_count) begin
      ahb_sel   = 1'b0;
      other_sel = 1'b0;
      ahb_trans = 2'b00;
      return;
    end
    ahb_sel   = pipe_target[index] != TARGET_OTHER;
    other_sel = pipe_target[index] == TARGET_OTHER;
    ahb_trans = pipe_target[index] == TARGET_IDLE ? 2'b00 : (pipe_sequence[index] ? 2'b11 : 2'b10);
    ahb_addr  = pipe_address[index];
    ahb_write = pipe_write[index];
    ahb_size  = pipe_size[index];
  endtask

  // Each address phase is driven in the data phase of the transfer before it, and held through
  // that transfer's wait states, with no idle cycle between transfers.
  task automatic run_pipeline();
    int address_index = 0;
    int data_index    = -1;
    int waited        = 0;
    ahb_lock();
    @(negedge hclk);
    drive_address_phase(0);
    forever begin
      @(negedge hclk);
      if (!ahb_edge_ready) begin
        waited++;
        if (waited > 200) begin
          fail($sformatf("pipelined transfer %0d hangs", data_index));
          break;
        end
        continue;
      end
      waited = 0;

      // Data phase ended
      if (data_index >= 0 && pipe_target[data_index] != TARGET_OTHER) begin
        if (ahb_edge_resp !== pipe_error[data_index])
          fail($sformatf("pipelined transfer %0d to 0x%03h ended with %s, expected %s", data_index,
                         pipe_address[data_index], response(ahb_edge_resp),
                         response(pipe_error[data_index])));
        else if (pipe_check[data_index] && !pipe_write[data_index]
                 && ahb_edge_rdata !== pipe_expected[data_index])
          fail($sformatf("pipelined read %0d of 0x%03h returned 0x%08h, expected 0x%08h", data_index,
                         pipe_address[data_index], ahb_edge_rdata, pipe_expected[data_index]));
        if (pipe_target[data_index] == TARGET_OURS)
          ahb_accesses++;
      end
      if (address_index >= pipe_count)
        break;

      // Address phase taken: its data phase starts, and the next address phase goes out
      data_index = address_index;
      ahb_wdata  = pipe_write[data_index] ? pipe_wdata[data_index] : $urandom();
      address_index++;
      drive_address_phase(address_index);
    end
    drive_address_phase(pipe_count);
    ahb_unlock();
  endtask

  // Back-to-back transfers of this slave, bursts, transfers to the second slave and IDLE transfers
  // with ahb_sel high, between and during this slave's wait states (IF-RG-01, IF-RG-03)
  task automatic check_pipelined_transfers();
    logic [11:0] base = stream_reg(1, CTRL);
    pipe_count = 0;
    pipe_add(TARGET_OURS,  1'b1, base + MAC_DA_HI,      3'd2, 32'h0000_1A2B, 1'b0);
    pipe_add(TARGET_OURS,  1'b1, base + MAC_DA_LO,      3'd2, 32'h3C4D_5E6F, 1'b0, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + MAC_SA_HI,      3'd2, 32'h0000_7081, 1'b0, 1'b1);
    pipe_add(TARGET_OTHER, 1'b1, base + MAC_DA_HI,      3'd2, 32'hFFFF_FFFF, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + MAC_DA_HI,      3'd2, 32'h0000_1A2B, 1'b1);
    pipe_add(TARGET_OTHER, 1'b0, base + MAC_SA_LO,      3'd2, 32'h0,         1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + MAC_DA_LO,      3'd2, 32'h3C4D_5E6F, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + VLAN_TCI,       3'd2, 32'h0000_9293, 1'b0);
    pipe_add(TARGET_IDLE,  1'b1, base + MAC_SA_HI,      3'd2, 32'h0,         1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + VLAN_TCI,       3'd2, 32'h0000_9293, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + STREAM_ID_HI,   3'd1, 32'hA4A5_A6A7, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + MAC_SA_HI,      3'd2, 32'h0000_7081, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + STREAM_ID_HI + 12'h2, 3'd2, 32'hB8B9_BABB, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + STREAM_ID_HI,   3'd2, 32'h0,         1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + STREAM_ID_LO,   3'd2, 32'hC0C1_C2C3, 1'b0);
    pipe_add(TARGET_OTHER, 1'b1, base + STREAM_ID_LO,   3'd2, 32'h0000_0000, 1'b0);
    pipe_add(TARGET_OTHER, 1'b0, base + STREAM_ID_HI,   3'd2, 32'h0,         1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + STREAM_ID_LO,   3'd2, 32'hC0C1_C2C3, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + SUBTYPE,        3'd2, 32'h0000_00D4, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + SUBTYPE,        3'd2, 32'h0000_00D4, 1'b1);
    pipe_add(TARGET_OURS,  1'b1, base + PRESENT_OFFSET, 3'd2, 32'hE5E6_E7E8, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, REG_ID,                3'd2, ID_VALUE,      1'b1);
    pipe_add(TARGET_OURS,  1'b0, base + PRESENT_OFFSET, 3'd2, 32'hE5E6_E7E8, 1'b1);
    pipe_add(TARGET_OURS,  1'b0, base + VLAN_TCI,       3'd2, 32'h0000_9293, 1'b1);
    pipe_add(TARGET_OURS,  1'b0, base + STREAM_ID_HI,   3'd2, 32'h0,         1'b1, 1'b1);
    pipe_add(TARGET_OURS,  1'b0, base + STREAM_ID_LO,   3'd2, 32'hC0C1_C2C3, 1'b1, 1'b1);
    pipe_add(TARGET_OTHER, 1'b1, base + MAC_SA_LO,      3'd2, 32'h1234_5678, 1'b0);
    pipe_add(TARGET_OURS,  1'b0, base + MAC_DA_HI,      3'd2, 32'h0000_1A2B, 1'b1);
    pipe_add(TARGET_OURS,  1'b0, base + MAC_SA_LO,      3'd2, 32'h0,         1'b1);
    run_pipeline();

    // The same registers through single accesses
    reg_expect(base + MAC_DA_HI,      32'h0000_1A2B, "pipelined write");
    reg_expect(base + MAC_DA_LO,      32'h3C4D_5E6F, "pipelined write");
    reg_expect(base + MAC_SA_HI,      32'h0000_7081, "pipelined write");
    reg_expect(base + MAC_SA_LO,      32'h0,         "second slave's write");
    reg_expect(base + VLAN_TCI,       32'h0000_9293, "pipelined write");
    reg_expect(base + STREAM_ID_HI,   32'h0,         "pipelined write with ERROR");
    reg_expect(base + STREAM_ID_LO,   32'hC0C1_C2C3, "pipelined write");
    reg_expect(base + SUBTYPE,        32'h0000_00D4, "pipelined write");
    reg_expect(base + PRESENT_OFFSET, 32'hE5E6_E7E8, "pipelined write");
  endtask

  // -------------------------------------------------------------------------
  // Core reset in mid-traffic (DR-08)
  // -------------------------------------------------------------------------
  // rst_core_n is asynchronous at the port, so it is moved away from both clock edges.
  task automatic core_reset_assert();
    core_reset_window = 1'b1;
    #0.3;
    rst_core_n = 1'b0;
    jump_request[0] = 1'b1;
    jump_request[1] = 1'b1;
  endtask

  // Ends the core reset at a falling hclk edge and drives an access at once, so that its
  // address phase meets the first rising hclk edge after the reset.
  task automatic core_reset_release_access(input  logic        write,
                                           input  logic [11:0] address,
                                           input  logic [31:0] wdata,
                                           output logic [31:0] rdata,
                                           output logic        error);
    logic aborted;
    @(negedge hclk);
    rst_core_n = 1'b1;
    ahb_access(1'b1, write, address, 3'd2, wdata, rdata, error, aborted);
    if (aborted)
      fail("access after the core reset aborted");
  endtask

  task automatic core_reset_sequence();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic [31:0] flight_data;
    logic        flight_error;
    logic        flight_aborted;

    while (!event_seen[1])
      @(posedge clk_core);
    repeat (700) @(posedge clk_core);

    // Write in flight when the reset starts
    ahb_lock();
    fork
      ahb_access(1'b0, 1'b1, stream_reg(0, VLAN_TCI), 3'd2, 32'h0000_5A5A, flight_data, flight_error,
                 flight_aborted);
      begin
        @(posedge hclk);
        @(posedge hclk);
        core_reset_assert();
      end
    join
    if (flight_aborted)
      fail("write across the core reset aborted");

    // An access during the reset ends with ERROR
    repeat (8) @(posedge hclk);
    ahb_access(1'b0, 1'b0, REG_ID, 3'd2, 32'h0, value, error, aborted);
    if (!error)
      fail($sformatf("read during the core reset got OKAY with 0x%08h", value));
    $display("core reset: write in flight ended with %s", response(flight_error));

    // Write in the first hclk cycle after the reset ends
    core_reset_release_access(1'b1, stream_reg(0, VLAN_TCI), 32'h0000_C3C3, value, error);
    ahb_unlock();
    $display("core reset: write in the first cycle after it ended with %s", response(error));
    repeat (20) @(posedge hclk);
    reg_expect(stream_reg(0, VLAN_TCI), error ? 32'h0 : 32'h0000_C3C3,
               error ? "write refused after the core reset" : "write taken after the core reset");
    reg_expect(stream_reg(1, MAC_SA_LO), 32'h0, "register file after the core reset");
    reg_expect(stream_reg(0, WIDTH), 32'h0F00, "register file after the core reset");
    reg_expect(stream_reg(0, CTRL), 32'h0, "register file after the core reset");
    reg_expect(stream_reg(0, IMAGES_SENT), 32'h0, "counter after the core reset");
    reg_expect(stream_reg(1, IMAGES_SENT), 32'h0, "counter after the core reset");

    restart_frame_checks();
    @(posedge clk_core);
    core_reset_window = 1'b0;
    core_reset_done   = 1'b1;
  endtask

  // Checker state back to its reset values, as after every core reset
  function automatic void restart_frame_checks();
    frame_sequence = '{0, 0};
    segment        = '{0, 0};
    cursor0        = '{0, 0};
    cursor1        = '{0, 0};
    sent_count     = '{0, 0};
    aborted_count  = '{0, 0};
  endfunction

  // A core reset pulse driven from stream 0's commands, with both streams drained at a barrier and
  // every lane's pipeline gate closed. The register file has then been idle for thousands of cycles.
  int core_pulses = 0;

  task automatic core_reset_pulse(int low_cycles);
    repeat (64) @(negedge clk_core);
    core_reset_window = 1'b1;
    #0.3;
    rst_core_n = 1'b0;
    repeat (low_cycles) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    restart_frame_checks();
    core_reset_window = 1'b0;
    core_pulses++;
    repeat (12) @(posedge hclk);
    check_reset_values($sformatf("register after a core reset of %0d cycles", low_cycles));
  endtask

  // Short core reset pulses (three clk_core cycles, inside one hclk period) at several places in an
  // access, timed from its address phase: before the request reaches the register file, while it
  // is served, and after the acknowledge but before the bridge has seen it. Each access must end,
  // apply whole or not at all, and leave the bus working.
  localparam int SWEEP_PLACES = 36;

  task automatic core_reset_access_sweep();
    logic        write;
    logic [11:0] address = stream_reg(0, VLAN_TCI);
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] after;
    logic        error;
    logic        aborted;
    int          edges;
    real         delay;
    int          outcome [2][2] = '{'{0, 0}, '{0, 0}};

    core_reset_window = 1'b1;
    for (int place = 0; place < SWEEP_PLACES; place++) begin
      write  = place % 2;
      edges  = (place / 2) % 6;
      delay  = 0.1 + 0.5 * real'(place / 12);
      held = 32'h0000_0A00 | 32'(place);
      value  = 32'h0000_B000 | 32'(place);
      reg_write(address, held);

      ahb_lock();
      fork
        ahb_access(1'b0, write, address, 3'd2, value, rdata, error, aborted);
        begin
          @(negedge hclk);
          @(posedge hclk);
          repeat (edges) @(posedge hclk);
          #(delay);
          rst_core_n = 1'b0;
          #(3.0 * period_ns);
          rst_core_n = 1'b1;
        end
      join
      ahb_unlock();
      if (aborted)
        fail($sformatf("access at pulse place %0d aborted", place));
      outcome[write][error]++;

      // The register file was reset: the write is either taken after the reset or lost with it
      repeat (12) @(posedge hclk);
      reg_read(address, after);
      if (write && error && after !== 32'h0)
        fail($sformatf("pulse place %0d: write ended with ERROR but VLAN_TCI reads 0x%08h", place, after));
      if (write && !error && after !== 32'h0 && after !== value)
        fail($sformatf("pulse place %0d: write ended with OKAY and VLAN_TCI reads 0x%08h", place, after));
      if (!write && !error && rdata !== held && rdata !== 32'h0)
        fail($sformatf("pulse place %0d: read ended with OKAY and returned 0x%08h", place, rdata));
      if (!write && after !== 32'h0)
        fail($sformatf("pulse place %0d: VLAN_TCI reads 0x%08h after the reset", place, after));

      // Later accesses work, and nothing of the cut access arrives late
      reg_write(address, 32'h0000_5000 | 32'(place));
      repeat (50) @(posedge hclk);
      reg_expect(address, 32'h0000_5000 | 32'(place), $sformatf("write after pulse place %0d", place));
      reg_expect(REG_ID, ID_VALUE, $sformatf("ID after pulse place %0d", place));
    end
    core_reset_window = 1'b0;
    $display("core reset pulses in an access: writes %0d OKAY, %0d ERROR; reads %0d OKAY, %0d ERROR",
             outcome[1][0], outcome[1][1], outcome[0][0], outcome[0][1]);
  endtask

  // Second core reset, with the streams idle: a read in flight and a read in the first cycle after.
  task automatic core_reset_read_sequence();
    logic [31:0] value;
    logic        error;
    logic [31:0] flight_data;
    logic        flight_error;
    logic        flight_aborted;
    logic [15:0] tci = cfg_tci(line_config(line_at(0, line_count[0] - 1)));

    reg_expect(stream_reg(0, VLAN_TCI), {16'h0, tci}, "VLAN_TCI before the second core reset");
    ahb_lock();
    fork
      ahb_access(1'b0, 1'b0, stream_reg(0, VLAN_TCI), 3'd2, 32'h0, flight_data, flight_error,
                 flight_aborted);
      begin
        @(posedge hclk);
        @(posedge hclk);
        core_reset_assert();
      end
    join
    if (!flight_error && flight_data !== {16'h0, tci} && flight_data !== 32'h0)
      fail($sformatf("read across the core reset returned 0x%08h", flight_data));
    repeat (12) @(posedge hclk);
    core_reset_release_access(1'b0, stream_reg(0, VLAN_TCI), 32'h0, value, error);
    ahb_unlock();
    $display("second core reset: read in flight ended with %s, read in the first cycle after with %s",
             response(flight_error), response(error));
    if (!error && value !== 32'h0)
      fail($sformatf("read in the first cycle after the core reset returned 0x%08h with OKAY", value));
    repeat (20) @(posedge hclk);
    reg_expect(stream_reg(0, VLAN_TCI), 32'h0, "VLAN_TCI after the second core reset");
    reg_expect(REG_ID, ID_VALUE, "ID after the second core reset");
    jump_request      = '{1'b0, 1'b0};
    core_reset_window = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // hclk reset in mid-traffic (DR-08)
  // -------------------------------------------------------------------------
  // Asserts hresetn 0.9 ns after a rising hclk edge and releases it at a falling edge, where the
  // caller drives its next access at once.
  task automatic hclk_reset_pulse(int low_cycles);
    #0.9;
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic hclk_reset_sequence();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic [31:0] flight_data;
    logic        flight_error;
    logic        flight_aborted;
    logic [31:0] old_sa;
    logic [31:0] after_reset;
    logic [15:0] tci0 = cfg_tci(line_config(line_at(0, 0)));
    logic [15:0] tci1 = cfg_tci(line_config(line_at(1, 0)));
    int          last_image = 0;

    // Stream 0 takes no image after its last frame_start, so its registers are free from then on
    for (int line = 0; line < line_count[0]; line++)
      if (line_flags(line_at(0, line))[LINE_IMAGE_START])
        last_image = line;
    while (!event_seen[1] || opened[0] <= last_image)
      @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    reg_read(stream_reg(0, MAC_SA_LO), old_sa);

    // Write in flight, cut by the hclk reset in its data phase
    ahb_lock();
    fork
      ahb_access(1'b0, 1'b1, stream_reg(0, MAC_SA_LO), 3'd2, 32'h1357_9BDF, flight_data, flight_error,
                 flight_aborted);
      begin
        @(posedge hclk);
        @(posedge hclk);
        hclk_reset_pulse(3);
      end
    join
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;

    // Write in the first hclk cycle after the reset ends
    ahb_access(1'b1, 1'b1, stream_reg(0, VLAN_TCI), 3'd2, 32'h0000_7E57, value, error, aborted);
    ahb_unlock();
    $display("hclk reset: write in flight %s, write in the first cycle after it ended with %s",
             outcome(flight_aborted), response(error));
    repeat (20) @(posedge hclk);
    reg_expect(stream_reg(0, VLAN_TCI), error ? {16'h0, tci0} : 32'h0000_7E57,
               "write in the first cycle after the hclk reset");
    reg_read(stream_reg(0, MAC_SA_LO), after_reset);
    if (after_reset !== old_sa && after_reset !== 32'h1357_9BDF)
      fail($sformatf("write cut by the hclk reset left MAC_SA_LO at 0x%08h", after_reset));
    check_config(1, line_config(line_at(1, 0)), 1'b0, "stream 1 registers after the hclk reset");

    // Read in flight, then a read in the first cycle after the reset
    ahb_lock();
    fork
      ahb_access(1'b0, 1'b0, stream_reg(1, VLAN_TCI), 3'd2, 32'h0, flight_data, flight_error,
                 flight_aborted);
      begin
        @(posedge hclk);
        @(posedge hclk);
        hclk_reset_pulse(2);
      end
    join
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_access(1'b1, 1'b0, REG_CONFIG, 3'd2, 32'h0, value, error, aborted);
    ahb_unlock();
    $display("second hclk reset: read in flight %s, read in the first cycle after it ended with %s",
             outcome(flight_aborted), response(error));
    if (!error && value !== 32'(LANES_PER_SENSOR))
      fail($sformatf("read of CONFIG in the first cycle after the hclk reset returned 0x%08h", value));
    reg_expect(stream_reg(1, VLAN_TCI), {16'h0, tci1}, "VLAN_TCI after the hclk reset");

    // No late write: MAC_SA_LO holds what was read after the first reset
    repeat (400) @(posedge hclk);
    reg_expect(stream_reg(0, MAC_SA_LO), after_reset, "MAC_SA_LO after the hclk resets");
  endtask

  // -------------------------------------------------------------------------
  // hresetn with test_mode at 1
  // -------------------------------------------------------------------------
  // In capture (test_mode 1, scan_en 0) hresetn drives the hclk domain's reset past the
  // synchroniser, so the bridge is in reset from the first rising hclk edge with hresetn low.
  // A read is cut in its wait state to show it.
  task automatic test_mode_reset_sequence();
    logic [31:0] value;
    logic        error;
    logic        aborted;

    ahb_lock();
    @(negedge hclk);
    test_mode = 1'b1;
    repeat (4) @(negedge hclk);
    ahb_access(1'b0, 1'b0, REG_ID, 3'd2, 32'h0, value, error, aborted);
    if (error || aborted || value !== ID_VALUE)
      fail($sformatf("read of ID with test_mode at 1: 0x%08h, %s", value, response(error)));

    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = stream_reg(1, VLAN_TCI);
    ahb_write = 1'b0;
    ahb_size  = 3'd2;
    do @(negedge hclk);
    while (!ahb_edge_ready);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    if (ahb_readyout !== 1'b0)
      fail("read with test_mode at 1 has no wait state");
    hresetn = 1'b0;
    repeat (4) begin
      @(negedge hclk);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        fail($sformatf("hresetn low with test_mode at 1: ahb_readyout %b, ahb_resp %b one hclk edge on",
                       ahb_readyout, ahb_resp));
    end
    hresetn = 1'b1;
    repeat (5) @(negedge hclk);
    ahb_unlock();
    reg_expect(stream_reg(1, VLAN_TCI), {16'h0, cfg_tci(line_config(line_at(1, 0)))},
               "VLAN_TCI after hresetn with test_mode at 1");

    @(negedge hclk);
    test_mode = 1'b0;
    repeat (4) @(negedge hclk);
    reg_expect(REG_CONFIG, 32'(LANES_PER_SENSOR), "CONFIG after test_mode returns to 0");
  endtask

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------
  longint cycle_limit = 400000;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    load_vectors();

    case (test)
      "workload":            mac_ready_mode = MAC_READY_ALWAYS;
      "back_pressure":       begin mac_ready_mode = MAC_READY_RANDOM; sensor_gap_mode = 1; end
      "stalls":              begin mac_ready_mode = MAC_READY_BURSTS; sensor_gap_mode = 2; end
      "unpacker_faults":     begin mac_ready_mode = MAC_READY_RANDOM; sensor_gap_mode = 1; end
      "frame_start_abort":   mac_ready_mode = MAC_READY_ALWAYS;
      "core_reset":          mac_ready_mode = MAC_READY_RANDOM;
      "hclk_reset":          mac_ready_mode = MAC_READY_ALWAYS;
      "register_writes":     begin mac_ready_mode = MAC_READY_RANDOM; register_readback = 1'b1; end
      "dense_lines":         mac_ready_mode = MAC_READY_ALWAYS;
      "back_to_back_images": mac_ready_mode = MAC_READY_ALWAYS;
      "close_boundary":      mac_ready_mode = MAC_READY_ALWAYS;
      "short_lines":         mac_ready_mode = MAC_READY_RANDOM;
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test);
        $finish;
      end
    endcase

    // Resets of both domains
    repeat (4) @(posedge hclk);
    #1.3;
    hresetn    = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);
    if (test == "register_writes") begin
      check_register_map();
      check_pipelined_transfers();
    end

    fork
      config_server(0);
      config_server(1);
    join_none
    fork
      drive_stream(0);
      drive_stream(1);
    join_none
    if (test == "core_reset")
      core_reset_sequence();
    else
      core_reset_done = 1'b1;
    if (test == "hclk_reset")
      hclk_reset_sequence();

    // Drain: every expected line checked, then nothing more on mac_*
    while (!(driver_done[0] && driver_done[1] && checked[0] == line_count[0]
             && checked[1] == line_count[1] && both_drained()))
      @(posedge clk_core);
    repeat (400) @(posedge clk_core);
    if (frame_beats != 0)
      fail($sformatf("%0d beats of a frame left on mac_* after the last expected frame", frame_beats));

    // Image counters
    for (int s = 0; s < 2; s++) begin
      reg_expect(stream_reg(s, IMAGES_SENT), 32'(sent_count[s]), $sformatf("stream %0d IMAGES_SENT", s));
      reg_expect(stream_reg(s, IMAGES_ABORTED), 32'(aborted_count[s]),
                 $sformatf("stream %0d IMAGES_ABORTED", s));
    end
    if (test == "core_reset") begin
      core_reset_read_sequence();
      core_reset_access_sweep();
    end
    if (test == "hclk_reset")
      test_mode_reset_sequence();

    finish_run();
  end

  task automatic finish_run();
    real pixels_per_cycle [2];
    real slowest;
    for (int s = 0; s < 2; s++)
      pixels_per_cycle[s] = measured_cycles[s] == 0 ? 0.0
                          : 2.0 * real'(measured_bytes[s]) / 3.0 / real'(measured_cycles[s]);
    $display("run %s: %0d frames (%0d of 182 words), lines %0d + %0d, %0d AHB accesses, %0d cycles",
             test, frames_seen, frames_full, checked[0], checked[1], ahb_accesses, cycle);
    $display("images sent %0d + %0d, aborted %0d + %0d", sent_count[0], sent_count[1],
             aborted_count[0], aborted_count[1]);
    $display("cycles with sen* valid and not ready %0d (longest run %0d), with mac_tvalid and not mac_tready %0d",
             sensor_stall_cycles, sensor_stall_max, mac_stall_cycles);
    $display("frames sent with both streams ready %0d", round_robin_turns);
    $display("lines queued at most %0d, ahb_readyout low at most %0d hclk cycles", lines_queued_max,
             readyout_low_max);
    $display("FIGURE cycles %0d", cycle);

    if (test == "workload") begin
      if (measured_cycles[0] == 0 || measured_cycles[1] == 0)
        fail("no image measured for sensor_pixels_per_cycle");
      if (latency_lines == 0)
        fail("no line sent with the other stream idle for line_close_latency_cycles");
      slowest = pixels_per_cycle[0] < pixels_per_cycle[1] ? pixels_per_cycle[0] : pixels_per_cycle[1];
      $display("sensor pixels per cycle %0.4f and %0.4f", pixels_per_cycle[0], pixels_per_cycle[1]);
      $display("FIGURE sensor_pixels_per_cycle %0.3f", slowest);
      $display("FIGURE line_close_latency_cycles %0d", latency_max);
    end
    if (test == "close_boundary") begin
      $display("line close latency %0d cycles, largest over %0d lines; largest closing frame %0d words",
               latency_max, latency_lines, closing_words_max);
      if (latency_lines == 0)
        fail("no line sent with the other stream idle");
      else if (latency_max > LATENCY_MAX)
        fail($sformatf("line close latency %0d cycles, more than %0d", latency_max, LATENCY_MAX));
    end
    if (test == "dense_lines" && frames_full == 0)
      fail("no frame of 182 words");
    for (int s = 0; s < 2; s++)
      if (test == "dense_lines" && words_after_full[s] == 0)
        fail($sformatf("stream %0d: no line closed with one word after a full frame", s));
    if (test == "short_lines" && round_robin_turns < 10)
      fail($sformatf("round robin decided with both streams ready only %0d times", round_robin_turns));
    if (test == "short_lines" && sensor_stall_max < 2000)
      fail($sformatf("no sensor held off by the MAC (longest stall %0d cycles)", sensor_stall_max));
    if (test == "core_reset" && core_pulses != 2)
      fail($sformatf("%0d core reset pulses between rows, expected 2", core_pulses));
    if (test == "back_pressure" && sensor_stall_max < 20000)
      fail($sformatf("no sensor held off by the line descriptors behind the MAC hold (longest stall %0d cycles)",
                     sensor_stall_max));
    if (test == "stalls" && sensor_stall_max < 500)
      fail($sformatf("no sensor held off by a full frame queue (longest stall %0d cycles)", sensor_stall_max));

    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog: a cycle limit and a limit on cycles without a beat on any port
  function automatic void watchdog_state();
    for (int s = 0; s < 2; s++)
      $display("stream %0d: command %0d, lines opened %0d closed %0d checked %0d of %0d, configurations %0d of %0d written",
               s, driver_index[s], opened[s], closed[s], checked[s], line_count[s], config_tail[s],
               config_head[s]);
    $display("%0d AHB accesses, %0d frames, %0d errors", ahb_accesses, frames_seen, errors);
  endfunction

  always @(posedge clk_core) begin
    if (cycle > cycle_limit || cycle - last_activity > 60000) begin
      watchdog_state();
      if (cycle > cycle_limit)
        $display("BENCH FAIL: watchdog, cycle limit %0d reached", cycle_limit);
      else
        $display("BENCH FAIL: watchdog, no beat on sen* or mac_* for 60000 cycles");
      $finish;
    end
  end

endmodule
