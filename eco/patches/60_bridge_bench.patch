diff -ru a/tb/ctb_tb.sv b/tb/ctb_tb.sv
--- a/tb/ctb_tb.sv
+++ b/tb/ctb_tb.sv
@@ -1446,8 +1446,8 @@
 
   // Run hclk_reset, after the end-of-run counter checks. A clear cut by the hclk reset is applied
   // whole or not at all: one is cut with hresetn low from a cycle before its address phase, one in
-  // its data phase. A clear in the first hclk cycle after the reset is applied exactly when it ends
-  // with OKAY.
+  // its data phase. A clear whose address phase is taken at the first rising hclk edge after hresetn
+  // rises, while the bridge is still in reset, ends at the next edge with OKAY and the count stands.
   task automatic counter_cut_result(int c, logic error, logic aborted, string place);
     logic [31:0] value;
     reg_read(counter_reg(c), value);
@@ -1497,12 +1497,14 @@
     ahb_trans = 2'b00;
     ahb_access(1'b1, 1'b1, counter_reg(0), 3'd2, 32'hFFFF_FFFF, value, error, aborted);
     ahb_unlock();
+    $display("hclk reset: clear of %s at edge %0d after hresetn rises ended with %s after %0d wait states",
+             counter_name(0), address_edge_after_rise(), response(error), last_wait_states());
+    expect_ended_in_reset(aborted, error, $sformatf("clear of %s", counter_name(0)));
     repeat (20) @(posedge hclk);
     counter_cut_result(2, flight_error, flight_aborted, "in the data phase");
-    $display("hclk reset: clear of %s in the first cycle after it ended with %s", counter_name(0),
-             response(error));
-    if (!error)
-      counter_set(0, 0);
+    reg_expect(counter_reg(0), 32'(counter_count(0)),
+               $sformatf("%s after a clear at the first rising hclk edge after hresetn rises",
+                         counter_name(0)));
     for (int k = 0; k < 4; k++)
       reg_expect(counter_reg(k), 32'(counter_count(k)),
                  $sformatf("%s after clears across the hclk reset", counter_name(k)));
@@ -1869,13 +1871,151 @@
   // hclk reset in mid-traffic (DR-08)
   // -------------------------------------------------------------------------
   // Asserts hresetn 0.9 ns after a rising hclk edge and releases it at a falling edge, where the
-  // caller drives its next access at once.
+  // caller drives its next access at once. The time of the release is kept.
+  realtime hresetn_rise_time = 0.0;
+
   task automatic hclk_reset_pulse(int low_cycles);
     #0.9;
     hresetn = 1'b0;
     repeat (low_cycles) @(posedge hclk);
     @(negedge hclk);
     hresetn = 1'b1;
+    hresetn_rise_time = $realtime;
+  endtask
+
+  // Rising hclk edge after the last rise of hresetn that took the last access's address phase, and
+  // the wait states of its data phase. The bridge leaves reset at the second edge after the rise.
+  function automatic int address_edge_after_rise();
+    return $rtoi((ahb_address_time - hresetn_rise_time) / HCLK_NS) + 1;
+  endfunction
+
+  function automatic int last_wait_states();
+    return int'((ahb_end_time - ahb_address_time) / HCLK_NS) - 1;
+  endfunction
+
+  // An address phase taken at the first rising hclk edge after hresetn rises finds the bridge in
+  // reset, where ahb_readyout is 1 and ahb_resp is 0 (IF-RS-02): its data phase ends at the next
+  // edge with OKAY, and the transfer has no effect
+  function automatic void expect_ended_in_reset(logic aborted, logic error, string what);
+    if (aborted || error || address_edge_after_rise() != 1 || last_wait_states() != 0)
+      fail($sformatf("%s at edge %0d after hresetn rises: %s, %s after %0d wait states, expected edge 1, OKAY after 0",
+                     what, address_edge_after_rise(), outcome(aborted), response(error), last_wait_states()));
+  endfunction
+
+  // A write whose address phase is taken at the second rising hclk edge after hresetn rises, at which
+  // the bridge leaves reset, is held and served from the next edge with wait states, and is applied
+  task automatic hclk_reset_release_write();
+    logic [11:0] address = stream_reg(0, STREAM_ID_LO);
+    logic [31:0] old_id;
+    logic [31:0] rdata;
+    logic        error;
+    logic        aborted;
+
+    reg_read(address, old_id);
+    ahb_lock();
+    repeat (8) @(negedge hclk);
+    @(posedge hclk);
+    hclk_reset_pulse(3);
+    @(negedge hclk);
+    ahb_access(1'b1, 1'b1, address, 3'd2, ~old_id, rdata, error, aborted);
+    ahb_unlock();
+    $display("hclk reset: write at edge %0d after hresetn rises ended with %s after %0d wait states",
+             address_edge_after_rise(), response(error), last_wait_states());
+    if (aborted || error || address_edge_after_rise() != 2 || last_wait_states() < 1)
+      fail($sformatf("write at edge %0d after hresetn rises: %s, %s after %0d wait states, expected edge 2, wait states, OKAY",
+                     address_edge_after_rise(), outcome(aborted), response(error), last_wait_states()));
+    reg_expect(address, ~old_id, "write at the second rising hclk edge after hresetn rises");
+  endtask
+
+  // hresetn held low for HOLD_LOW_CYCLES hclk cycles with no access in flight, and one write to
+  // stream 0's WIDTH presented at rising edge k after the fall, one reset for each k from
+  // HOLD_FIRST_EDGE to HOLD_LAST_EDGE. The bridge is in reset from at most 4 cycles after the fall
+  // (IF-RS-01) to the second edge after the rise. In every cycle between, ahb_readyout is 1 and
+  // ahb_resp 0 (IF-RS-02), so the write's data phase ends at the next edge with OKAY, and the write
+  // has no effect. Cycle c lies between rising edges c and c + 1 after the fall and is read at its
+  // falling edge, at which the master also drives.
+  localparam int HOLD_LOW_CYCLES = 30;
+  localparam int HOLD_FIRST_EDGE = 5;
+  localparam int HOLD_LAST_EDGE  = 16;
+
+  task automatic hclk_reset_hold_sweep();
+    logic [11:0] address = stream_reg(0, WIDTH);
+    logic [31:0] width;
+    logic [31:0] wdata;
+    logic [31:0] value;
+    logic        error;
+    logic        aborted;
+    int          end_edge;
+    logic        end_resp;
+    string       place;
+    string       wrong;
+    int          cycles_checked = 0;
+    int          cycles_right   = 0;
+    int          ends_right     = 0;
+    int          widths_kept    = 0;
+
+    reg_read(address, width);
+    wdata = width < 32'd3840 ? width + 32'd2 : width - 32'd2;
+    for (int k = HOLD_FIRST_EDGE; k <= HOLD_LAST_EDGE; k++) begin
+      place    = $sformatf("hresetn low %0d hclk cycles, write to WIDTH at edge %0d after the fall",
+                           HOLD_LOW_CYCLES, k);
+      wrong    = "";
+      end_edge = 0;
+      end_resp = 1'b0;
+      ahb_lock();
+      repeat (8) @(negedge hclk);
+      @(posedge hclk);
+      #0.9;
+      hresetn = 1'b0;
+      for (int c = 0; c <= HOLD_LOW_CYCLES + 1; c++) begin
+        @(negedge hclk);
+        if (c >= 4) begin
+          cycles_checked++;
+          if (ahb_readyout === 1'b1 && ahb_resp === 1'b0)
+            cycles_right++;
+          else
+            wrong = {wrong, wrong == "" ? "" : ", ",
+                     $sformatf("%b/%b in cycle %0d", ahb_readyout, ahb_resp, c)};
+        end
+        if (c >= k && end_edge == 0 && ahb_readyout === 1'b1) begin
+          end_edge = c + 1;
+          end_resp = ahb_resp;
+        end
+        if (c == k - 1) begin
+          ahb_sel   = 1'b1;
+          ahb_trans = 2'b10;
+          ahb_addr  = address;
+          ahb_write = 1'b1;
+          ahb_size  = 3'd2;
+        end
+        if (c == k) begin
+          ahb_sel   = 1'b0;
+          ahb_trans = 2'b00;
+          ahb_wdata = wdata;
+        end
+        if (c == HOLD_LOW_CYCLES)
+          hresetn = 1'b1;
+      end
+      repeat (8) @(negedge hclk);
+      ahb_access(1'b0, 1'b0, address, 3'd2, 32'h0, value, error, aborted);
+      ahb_unlock();
+      if (end_edge == k + 1 && end_resp === 1'b0)
+        ends_right++;
+      if (wrong != "" || end_edge != k + 1 || end_resp !== 1'b0)
+        fail($sformatf("%s: ahb_readyout/ahb_resp %s, end at edge %0d with %s; expected 1/0 in cycles 4 to %0d, end at edge %0d",
+                       place, wrong == "" ? "1/0 throughout" : wrong, end_edge, response(end_resp),
+                       HOLD_LOW_CYCLES + 1, k + 1));
+      if (!error && !aborted && value === width)
+        widths_kept++;
+      else
+        fail($sformatf("%s: WIDTH reads 0x%08h (%s), expected 0x%08h, not the 0x%08h written", place, value,
+                       aborted ? "cut" : response(error), width, wdata));
+    end
+    $display("hresetn low %0d hclk cycles, write to WIDTH at edge %0d to %0d after the fall: %s%s",
+             HOLD_LOW_CYCLES, HOLD_FIRST_EDGE, HOLD_LAST_EDGE,
+             $sformatf("ahb_readyout 1 and ahb_resp 0 in %0d of %0d cycles, ", cycles_right, cycles_checked),
+             $sformatf("OKAY at the next edge %0d and WIDTH kept %0d of %0d times", ends_right, widths_kept,
+                       HOLD_LAST_EDGE - HOLD_FIRST_EDGE + 1));
   endtask
 
   task automatic hclk_reset_sequence();
@@ -1886,8 +2026,8 @@
     logic        flight_error;
     logic        flight_aborted;
     logic [31:0] old_sa;
+    logic [31:0] old_tci;
     logic [31:0] after_reset;
-    logic [15:0] tci0 = cfg_tci(line_config(line_at(0, 0)));
     logic [15:0] tci1 = cfg_tci(line_config(line_at(1, 0)));
     int          last_image = 0;
 
@@ -1899,6 +2039,7 @@
       @(posedge clk_core);
     repeat (200) @(posedge clk_core);
     reg_read(stream_reg(0, MAC_SA_LO), old_sa);
+    reg_read(stream_reg(0, VLAN_TCI), old_tci);
 
     // Write in flight, cut by the hclk reset in its data phase
     ahb_lock();
@@ -1914,14 +2055,15 @@
     ahb_sel   = 1'b0;
     ahb_trans = 2'b00;
 
-    // Write in the first hclk cycle after the reset ends
+    // Write with its address phase at the first rising hclk edge after hresetn rises
     ahb_access(1'b1, 1'b1, stream_reg(0, VLAN_TCI), 3'd2, 32'h0000_7E57, value, error, aborted);
     ahb_unlock();
-    $display("hclk reset: write in flight %s, write in the first cycle after it ended with %s",
-             outcome(flight_aborted), response(error));
+    $display("hclk reset: write in flight %s, write at edge %0d after hresetn rises ended with %s after %0d wait states",
+             outcome(flight_aborted), address_edge_after_rise(), response(error), last_wait_states());
+    expect_ended_in_reset(aborted, error, "write");
     repeat (20) @(posedge hclk);
-    reg_expect(stream_reg(0, VLAN_TCI), error ? {16'h0, tci0} : 32'h0000_7E57,
-               "write in the first cycle after the hclk reset");
+    reg_expect(stream_reg(0, VLAN_TCI), old_tci,
+               "VLAN_TCI after a write at the first rising hclk edge after hresetn rises");
     reg_read(stream_reg(0, MAC_SA_LO), after_reset);
     if (after_reset !== old_sa && after_reset !== 32'h1357_9BDF)
       fail($sformatf("write cut by the hclk reset left MAC_SA_LO at 0x%08h", after_reset));
@@ -1951,6 +2093,9 @@
     // No late write: MAC_SA_LO holds what was read after the first reset
     repeat (400) @(posedge hclk);
     reg_expect(stream_reg(0, MAC_SA_LO), after_reset, "MAC_SA_LO after the hclk resets");
+
+    hclk_reset_release_write();
+    hclk_reset_hold_sweep();
   endtask
 
   // -------------------------------------------------------------------------
