diff -ru a/tb/ctb_tb.sv b/tb/ctb_tb.sv
--- a/tb/ctb_tb.sv
+++ b/tb/ctb_tb.sv
@@ -45,6 +45,7 @@
   localparam int LANES_PER_SENSOR = 2;
   localparam int LATENCY_MAX      = 20;
   localparam int READY_AGE        = 1000;
+  localparam real HCLK_NS         = 5.0;
 
   localparam logic [11:0] REG_ID           = 12'h000;
   localparam logic [11:0] REG_CONFIG       = 12'h004;
@@ -63,7 +64,7 @@
   localparam logic [11:0] PRESENT_OFFSET   = 12'h28;
   localparam logic [11:0] IMAGES_SENT      = 12'h2C;
   localparam logic [11:0] IMAGES_ABORTED   = 12'h30;
-  localparam logic [31:0] ID_VALUE         = 32'h4354_4201;
+  localparam logic [31:0] ID_VALUE         = 32'h4354_4202;
   localparam logic [31:0] CTRL_ENABLE      = 32'h1;
   localparam logic [31:0] CTRL_COMMIT      = 32'h2;
 
@@ -88,7 +89,7 @@
   // hclk is offset by 0.37 ns, so that its edges never meet those of clk_core
   initial begin
     #0.37;
-    forever #2.5 hclk = ~hclk;
+    forever #(HCLK_NS / 2.0) hclk = ~hclk;
   end
 
   // The time starts near 2^32 so that every stream's timestamps wrap.
@@ -116,7 +117,7 @@
   logic [5:0]  sen_ops         [2];
 
   logic        mac_tvalid;
-  logic        mac_tready = 1'b0;
+  logic        mac_tready;
   logic [63:0] mac_tdata;
   logic [7:0]  mac_tkeep;
   logic        mac_tlast;
@@ -339,14 +340,24 @@
   logic        ahb_edge_resp    = 1'b0;
   logic [31:0] ahb_edge_rdata   = '0;
   logic        ahb_edge_hresetn = 1'b0;
+  realtime     ahb_edge_time    = 0.0;
+  longint      ahb_edge_cycle   = 0;
 
   always @(posedge hclk) begin
     ahb_edge_ready   <= ahb_ready;
     ahb_edge_resp    <= ahb_resp;
     ahb_edge_rdata   <= ahb_rdata;
     ahb_edge_hresetn <= hresetn;
+    ahb_edge_time    <= $realtime;
+    ahb_edge_cycle   <= cycle;
   end
 
+  // Edges of the last access: its address phase (time, and clk_core edges before it) and its end
+  realtime     ahb_address_time  = 0.0;
+  longint      ahb_address_cycle = 0;
+  int          ahb_address_count = 0;
+  realtime     ahb_end_time      = 0.0;
+
   // One access, address phase then data phase. An hclk reset ends it as aborted. With now set,
   // the address phase is driven at once, so that it meets the first hclk edge after a reset.
   task automatic ahb_access(input  logic        now,
@@ -385,6 +396,9 @@
       fail($sformatf("AHB address phase to 0x%03h never accepted", address));
       return;
     end
+    ahb_address_time  = ahb_edge_time;
+    ahb_address_cycle = ahb_edge_cycle;
+    ahb_address_count++;
 
     // Data phase
     waited = 0;
@@ -400,8 +414,9 @@
       fail($sformatf("AHB access to 0x%03h hangs", address));
       return;
     end
-    rdata = ahb_edge_rdata;
-    error = ahb_edge_resp;
+    rdata        = ahb_edge_rdata;
+    error        = ahb_edge_resp;
+    ahb_end_time = ahb_edge_time;
     ahb_accesses++;
   endtask
 
@@ -774,26 +789,34 @@
   // -------------------------------------------------------------------------
   // MAC ready
   // -------------------------------------------------------------------------
-  int ready_run = 0;
+  // The counter checks hold mac_tready low around their accesses (mac_stop), hold the last beat
+  // of a frame with image end (race_hold) and release it at a chosen clk_core edge (race_force).
+  int   ready_run      = 0;
+  logic mac_ready_draw = 1'b0;
+  logic mac_stop       = 1'b0;
+  logic race_hold      = 1'b0;
+  logic race_force     = 1'b0;
+
+  assign mac_tready = race_force | (mac_ready_draw & ~race_hold & ~mac_stop);
 
   always @(posedge clk_core) begin
     if (cycle < mac_hold_until) begin
-      mac_tready <= 1'b0;
+      mac_ready_draw <= 1'b0;
     end else begin
       case (mac_ready_mode)
-        MAC_READY_RANDOM: mac_tready <= $urandom_range(99) < 55;
+        MAC_READY_RANDOM: mac_ready_draw <= $urandom_range(99) < 55;
         MAC_READY_BURSTS: begin
           if (ready_run > 0) begin
             ready_run <= ready_run - 1;
-          end else if (mac_tready) begin
-            mac_tready <= 1'b0;
-            ready_run  <= $urandom_range(99) < 8 ? $urandom_range(5000, 800) : $urandom_range(64, 1);
+          end else if (mac_ready_draw) begin
+            mac_ready_draw <= 1'b0;
+            ready_run      <= $urandom_range(99) < 8 ? $urandom_range(5000, 800) : $urandom_range(64, 1);
           end else begin
-            mac_tready <= 1'b1;
-            ready_run  <= $urandom_range(200, 1);
+            mac_ready_draw <= 1'b1;
+            ready_run      <= $urandom_range(200, 1);
           end
         end
-        default: mac_tready <= 1'b1;
+        default: mac_ready_draw <= 1'b1;
       endcase
     end
   end
@@ -1022,9 +1045,16 @@
     cursor1[s] = 0;
   endfunction
 
+  // Counter races: with race_armed, the last beat of the next frame with image end is held
+  bit      race_armed      = 1'b0;
+  bit      race_taken      = 1'b0;
+  realtime race_take_time  = 0.0;
+  int      frame_total     = 0;
+
   always @(posedge clk_core) begin
     if (!rst_core_n || core_reset_window) begin
       frame_beats     = 0;
+      frame_total     = 0;
       previous_stream = -1;
     end else if (mac_tvalid && mac_tready) begin
       if (frame_beats == 0)
@@ -1036,6 +1066,21 @@
         frame_beat_cycle[frame_beats] = cycle;
       end
       frame_beats++;
+
+      // Frame length from n0 and n1 in beat 5, image end from the flags in beat 6. A frame of
+      // header only is held without its flags, which the race then reads from the held beat.
+      if (frame_beats == HEADER_BEATS - 1)
+        frame_total = HEADER_BEATS + int'(frame_field(44, 2)) + int'(frame_field(46, 2));
+      if (race_armed && frame_beats == frame_total - 1
+          && (frame_total == HEADER_BEATS || frame_byte(48)[1]))
+        race_hold <= 1'b1;
+      if (mac_tlast && race_force) begin
+        race_taken     = 1'b1;
+        race_take_time = $realtime;
+        race_force <= 1'b0;
+        mac_stop   <= 1'b1;
+      end
+
       if (frame_beats > HEADER_BEATS + FRAME_WORDS_MAX && !mac_tlast) begin
         fail("frame longer than 189 beats without mac_tlast");
         frame_beats = 0;
@@ -1043,6 +1088,7 @@
       if (mac_tlast) begin
         check_frame();
         frame_beats = 0;
+        frame_total = 0;
       end
       last_activity = cycle;
     end
@@ -1145,7 +1191,7 @@
     reg_write(stream_reg(0, WIDTH), 32'd1001);
     reg_expect(stream_reg(0, WIDTH), 32'd1000, "WIDTH bit 0");
 
-    // Read-only registers keep their values
+    // ID keeps its value; a counter write clears the counter, which is still 0 here
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     reg_write(stream_reg(0, IMAGES_SENT), 32'h1234);
@@ -1182,6 +1228,287 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Counter clear by a 32-bit write
+  // -------------------------------------------------------------------------
+  // Counter c is IMAGES_SENT (c even) or IMAGES_ABORTED (c odd) of stream c / 2.
+  function automatic logic [11:0] counter_reg(int c);
+    return stream_reg(c / 2, c % 2 == 1 ? IMAGES_ABORTED : IMAGES_SENT);
+  endfunction
+
+  function automatic int counter_count(int c);
+    return c % 2 == 1 ? aborted_count[c / 2] : sent_count[c / 2];
+  endfunction
+
+  function automatic void counter_set(int c, int value);
+    if (c % 2 == 1)
+      aborted_count[c / 2] = value;
+    else
+      sent_count[c / 2] = value;
+  endfunction
+
+  function automatic string counter_name(int c);
+    string name = "IMAGES_SENT";
+    if (c % 2 == 1)
+      name = "IMAGES_ABORTED";
+    return $sformatf("stream %0d %s", c / 2, name);
+  endfunction
+
+  // mac_tready held low, so that no image end is counted, from the next clk_core edge on. Waits
+  // for the count of a beat taken just before, which steps one cycle after its beat.
+  task automatic mac_freeze();
+    @(negedge clk_core);
+    mac_stop = 1'b1;
+    repeat (3) @(negedge clk_core);
+  endtask
+
+  task automatic mac_release();
+    @(negedge clk_core);
+    mac_stop = 1'b0;
+  endtask
+
+  task automatic counter_refused_write(int c, logic [2:0] size, logic [1:0] byte_offset);
+    logic [31:0] rdata;
+    logic        error;
+    logic        aborted;
+    ahb_lock();
+    ahb_access(1'b0, 1'b1, counter_reg(c) | 12'(byte_offset), size, 32'h0, rdata, error, aborted);
+    ahb_unlock();
+    if (!error || aborted)
+      fail($sformatf("%s: write of size %0d at byte %0d ended with %s", counter_name(c), size,
+                     byte_offset, aborted ? "a reset" : "OKAY"));
+  endtask
+
+  // Runs unpacker_faults and short_lines: once all four counters have counted, the MAC is held
+  // and each counter is read twice, refused a byte, a halfword and an unaligned word write, and
+  // cleared by a 32-bit write while the other three are read. short_lines clears in the reverse
+  // order, so that every counter is read unchanged after a clear of every other. Counts after the
+  // clears are checked at the end of the run.
+  bit clear_busy  = 1'b0;
+  int clears_done = 0;
+
+  task automatic counter_clear_check(bit reverse);
+    logic [31:0] clear_data [4];
+    int          c;
+    int          other;
+
+    while (sent_count[0] == 0 || sent_count[1] == 0 || aborted_count[0] == 0 || aborted_count[1] == 0)
+      @(posedge clk_core);
+    clear_busy = 1'b1;
+    mac_freeze();
+    $display("counter clear at cycle %0d: sent %0d + %0d, aborted %0d + %0d", cycle, sent_count[0],
+             sent_count[1], aborted_count[0], aborted_count[1]);
+
+    // Reads have no side effect
+    for (int pass = 0; pass < 2; pass++)
+      for (int k = 0; k < 4; k++)
+        reg_expect(counter_reg(k), 32'(counter_count(k)),
+                   $sformatf("%s read %0d", counter_name(k), pass + 1));
+
+    // Other sizes and unaligned words end with ERROR and change nothing
+    for (int k = 0; k < 4; k++) begin
+      counter_refused_write(k, 3'd0, 2'd0);
+      counter_refused_write(k, 3'd0, 2'd3);
+      counter_refused_write(k, 3'd1, 2'd0);
+      counter_refused_write(k, 3'd1, 2'd2);
+      counter_refused_write(k, 3'd2, 2'd2);
+    end
+    for (int k = 0; k < 4; k++)
+      reg_expect(counter_reg(k), 32'(counter_count(k)),
+                 $sformatf("%s after refused writes", counter_name(k)));
+
+    // A 32-bit write of any data, the counter's own count included, clears one counter and no other
+    clear_data = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'(counter_count(reverse ? 0 : 3))};
+    for (int k = 0; k < 4; k++) begin
+      c = reverse ? 3 - k : k;
+      reg_write(counter_reg(c), clear_data[k]);
+      counter_set(c, 0);
+      for (int n = 0; n < 4; n++) begin
+        other = (c + n) % 4;
+        reg_expect(counter_reg(other), 32'(counter_count(other)),
+                   $sformatf("%s after a write to %s", counter_name(other), counter_name(c)));
+      end
+    end
+    mac_release();
+    clears_done++;
+    clear_busy = 1'b0;
+  endtask
+
+  // Run short_lines: the last beat of a frame with image end is held and taken at a chosen
+  // clk_core edge after the address phase of a 32-bit write to its counter. With A the hclk edge
+  // of that address phase and B the hclk edge at which the write ends, the clear lands after
+  // A + 1 hclk + 3 clk_core periods and before B - 3 hclk periods. A last beat taken up to the
+  // start of that window leaves the counter at 0, one taken from its end on at 1, one inside at either.
+  localparam int RACE_FIRST  = 3;
+  localparam int RACE_LAST   = 12;
+  localparam int RACE_ROUNDS = 2;
+
+  bit race_busy        = 1'b0;
+  int races_done       = 0;
+  int race_outcome [3] = '{0, 0, 0};
+  int race_counter [4] = '{0, 0, 0, 0};
+
+  task automatic counter_race(int edges);
+    logic [7:0]  flags;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic        error;
+    logic        aborted;
+    int          s;
+    int          c;
+    int          address_count;
+    int          place;
+    realtime     address_time;
+    realtime     window_start;
+    realtime     window_end;
+
+    // Hold the last beat of the next frame with image end
+    forever begin
+      race_armed = 1'b1;
+      @(negedge clk_core);
+      while (!race_hold)
+        @(negedge clk_core);
+      race_armed = 1'b0;
+      race_busy  = 1'b1;
+      if (!(mac_tvalid && mac_tlast))
+        fail("counter race: held beat is not the last of its frame");
+      flags = frame_total == HEADER_BEATS ? mac_tdata[7:0] : frame_byte(48);
+      if (flags[1])
+        break;
+      race_hold = 1'b0;
+      race_busy = 1'b0;
+    end
+    s = frame_stream();
+    if (s < 0) begin
+      fail("counter race: held frame matches no stream");
+      s = 0;
+    end
+    c = 2 * s + int'(flags[2]);
+
+    // Write to its counter, after the bridge's last handshake has returned to idle; the beat is
+    // released so that it is taken at the given clk_core edge after the address phase
+    ahb_lock();
+    repeat (8) @(negedge hclk);
+    address_count = ahb_address_count;
+    race_taken    = 1'b0;
+    fork
+      ahb_access(1'b0, 1'b1, counter_reg(c), 3'd2, $urandom(), rdata, error, aborted);
+      begin
+        while (ahb_address_count == address_count)
+          @(negedge hclk);
+        if (cycle - ahb_address_cycle >= edges)
+          fail($sformatf("counter race: edge %0d after the address phase has passed", edges));
+        while (cycle - ahb_address_cycle < edges - 1) begin
+          @(posedge clk_core);
+          #0.1;
+        end
+        race_hold  = 1'b0;
+        race_force = 1'b1;
+      end
+    join
+    address_time = ahb_address_time;
+    window_start = address_time + HCLK_NS + 3.0 * period_ns;
+    window_end   = ahb_end_time - 3.0 * HCLK_NS;
+    ahb_unlock();
+    if (error || aborted)
+      fail($sformatf("counter race: write to %s ended with %s", counter_name(c),
+                     aborted ? "a reset" : "ERROR"));
+
+    // Read with the MAC held, once the count of the beat has landed
+    while (!race_taken)
+      @(negedge clk_core);
+    repeat (2) @(negedge clk_core);
+    reg_read(counter_reg(c), value);
+    place = race_take_time <= window_start ? 0 : (race_take_time >= window_end ? 2 : 1);
+    $display("counter race: %s, last beat at A + %0.3f ns (clk_core edge %0d), window A + %0.3f to %0.3f ns, reads %0d",
+             counter_name(c), race_take_time - address_time, edges, window_start - address_time,
+             window_end - address_time, value);
+    if (place == 0 && value !== 32'd0)
+      fail($sformatf("counter race: %s reads %0d, expected 0 for a last beat before the window",
+                     counter_name(c), value));
+    if (place == 2 && value !== 32'd1)
+      fail($sformatf("counter race: %s reads %0d, expected 1 for a last beat after the window",
+                     counter_name(c), value));
+    if (place == 1 && value !== 32'd0 && value !== 32'd1)
+      fail($sformatf("counter race: %s reads %0d, expected 0 or 1 in the window", counter_name(c), value));
+    counter_set(c, int'(value));
+    race_outcome[place]++;
+    race_counter[c]++;
+    races_done++;
+    mac_release();
+    race_busy = 1'b0;
+  endtask
+
+  task automatic counter_race_sweep();
+    for (int round = 0; round < RACE_ROUNDS; round++)
+      for (int edges = RACE_FIRST; edges <= RACE_LAST; edges++)
+        counter_race(edges);
+  endtask
+
+  // Run hclk_reset, after the end-of-run counter checks. A clear cut by the hclk reset is applied
+  // whole or not at all: one is cut with hresetn low from a cycle before its address phase, one in
+  // its data phase. A clear in the first hclk cycle after the reset is applied exactly when it ends
+  // with OKAY.
+  task automatic counter_cut_result(int c, logic error, logic aborted, string place);
+    logic [31:0] value;
+    reg_read(counter_reg(c), value);
+    $display("hclk reset %s: clear of %s %s, reads %0d of %0d", place, counter_name(c), outcome(aborted),
+             value, counter_count(c));
+    if (aborted ? value !== 32'd0 && value !== 32'(counter_count(c)) : error || value !== 32'd0)
+      fail($sformatf("clear of %s cut by the hclk reset %s: %s, %s, reads %0d", counter_name(c), place,
+                     outcome(aborted), response(error), value));
+    if (value == 32'd0)
+      counter_set(c, 0);
+  endtask
+
+  task automatic counter_clear_hclk_reset();
+    logic [31:0] value;
+    logic        error;
+    logic        aborted;
+    logic [31:0] flight_data;
+    logic        flight_error;
+    logic        flight_aborted;
+
+    // Cut before the bridge raises its request
+    ahb_lock();
+    @(posedge hclk);
+    #0.9;
+    hresetn = 1'b0;
+    @(posedge hclk);
+    #0.9;
+    ahb_access(1'b1, 1'b1, counter_reg(0), 3'd2, 32'h0, flight_data, flight_error, flight_aborted);
+    repeat (2) @(posedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_unlock();
+    repeat (20) @(posedge hclk);
+    counter_cut_result(0, flight_error, flight_aborted, "before the request");
+
+    // Cut in the data phase, then a clear in the first hclk cycle after the reset
+    ahb_lock();
+    fork
+      ahb_access(1'b0, 1'b1, counter_reg(2), 3'd2, 32'h0, flight_data, flight_error, flight_aborted);
+      begin
+        @(posedge hclk);
+        @(posedge hclk);
+        hclk_reset_pulse(3);
+      end
+    join
+    ahb_sel   = 1'b0;
+    ahb_trans = 2'b00;
+    ahb_access(1'b1, 1'b1, counter_reg(0), 3'd2, 32'hFFFF_FFFF, value, error, aborted);
+    ahb_unlock();
+    repeat (20) @(posedge hclk);
+    counter_cut_result(2, flight_error, flight_aborted, "in the data phase");
+    $display("hclk reset: clear of %s in the first cycle after it ended with %s", counter_name(0),
+             response(error));
+    if (!error)
+      counter_set(0, 0);
+    for (int k = 0; k < 4; k++)
+      reg_expect(counter_reg(k), 32'(counter_count(k)),
+                 $sformatf("%s after clears across the hclk reset", counter_name(k)));
+  endtask
+
+  // -------------------------------------------------------------------------
   // Pipelined AHB-Lite transfers of the register_writes run
   // -------------------------------------------------------------------------
   localparam int PIPE_DEPTH   = 40;
@@ -1725,6 +2052,17 @@
       drive_stream(0);
       drive_stream(1);
     join_none
+    if (test == "unpacker_faults")
+      fork
+        counter_clear_check(1'b0);
+      join_none
+    if (test == "short_lines")
+      fork
+        begin
+          counter_clear_check(1'b1);
+          counter_race_sweep();
+        end
+      join_none
     if (test == "core_reset")
       core_reset_sequence();
     else
@@ -1739,19 +2077,24 @@
     repeat (400) @(posedge clk_core);
     if (frame_beats != 0)
       fail($sformatf("%0d beats of a frame left on mac_* after the last expected frame", frame_beats));
+    while (clear_busy || race_busy)
+      @(posedge clk_core);
 
-    // Image counters
-    for (int s = 0; s < 2; s++) begin
-      reg_expect(stream_reg(s, IMAGES_SENT), 32'(sent_count[s]), $sformatf("stream %0d IMAGES_SENT", s));
-      reg_expect(stream_reg(s, IMAGES_ABORTED), 32'(aborted_count[s]),
-                 $sformatf("stream %0d IMAGES_ABORTED", s));
-    end
+    // Image counters, each read twice: reads have no side effect
+    for (int pass = 0; pass < 2; pass++)
+      for (int s = 0; s < 2; s++) begin
+        reg_expect(stream_reg(s, IMAGES_SENT), 32'(sent_count[s]), $sformatf("stream %0d IMAGES_SENT", s));
+        reg_expect(stream_reg(s, IMAGES_ABORTED), 32'(aborted_count[s]),
+                   $sformatf("stream %0d IMAGES_ABORTED", s));
+      end
     if (test == "core_reset") begin
       core_reset_read_sequence();
       core_reset_access_sweep();
     end
-    if (test == "hclk_reset")
+    if (test == "hclk_reset") begin
+      counter_clear_hclk_reset();
       test_mode_reset_sequence();
+    end
 
     finish_run();
   end
@@ -1807,6 +2150,25 @@
                      sensor_stall_max));
     if (test == "stalls" && sensor_stall_max < 500)
       fail($sformatf("no sensor held off by a full frame queue (longest stall %0d cycles)", sensor_stall_max));
+    if (test == "unpacker_faults" || test == "short_lines") begin
+      $display("counts after the clear: sent %0d + %0d, aborted %0d + %0d", sent_count[0], sent_count[1],
+               aborted_count[0], aborted_count[1]);
+      if (clears_done != 1)
+        fail("counters never all above 0, so no clear was tested");
+      else
+        for (int k = 0; k < 4; k++)
+          if (counter_count(k) == 0)
+            fail($sformatf("%s counted nothing after its clear", counter_name(k)));
+    end
+    if (test == "short_lines") begin
+      $display("counter races: %0d of %0d, %0d before the window, %0d inside, %0d after; per counter %0d %0d %0d %0d",
+               races_done, RACE_ROUNDS * (RACE_LAST - RACE_FIRST + 1), race_outcome[0], race_outcome[1],
+               race_outcome[2], race_counter[0], race_counter[1], race_counter[2], race_counter[3]);
+      if (races_done != RACE_ROUNDS * (RACE_LAST - RACE_FIRST + 1))
+        fail("counter race sweep not completed");
+      if (race_outcome[0] == 0 || race_outcome[1] == 0 || race_outcome[2] == 0)
+        fail("counter races do not cover the window and both sides of it");
+    end
 
     if (errors != 0)
       $display("BENCH FAIL: %0d errors", errors);
