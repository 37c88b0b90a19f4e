diff -ru a/rtl/ctb_frame_arbiter.sv b/rtl/ctb_frame_arbiter.sv
--- a/rtl/ctb_frame_arbiter.sv
+++ b/rtl/ctb_frame_arbiter.sv
@@ -21,7 +21,9 @@
   output logic [7:0]       mac_tkeep,
   output logic             mac_tlast,
 
-  // Counters
+  // Counters, cleared by a register write
+  input  logic [1:0]       clear_sent,
+  input  logic [1:0]       clear_aborted,
   output logic [1:0][31:0] images_sent,
   output logic [1:0][31:0] images_aborted
 );
@@ -136,10 +138,15 @@
         images_sent[s]    <= '0;
         images_aborted[s] <= '0;
       end else begin
-        if (count_sent[s]) begin
+        // A clear in the cycle of a count wins: the count is lost
+        if (clear_sent[s]) begin
+          images_sent[s] <= '0;
+        end else if (count_sent[s]) begin
           images_sent[s] <= images_sent[s] + 32'd1;
         end
-        if (count_aborted[s]) begin
+        if (clear_aborted[s]) begin
+          images_aborted[s] <= '0;
+        end else if (count_aborted[s]) begin
           images_aborted[s] <= images_aborted[s] + 32'd1;
         end
       end
diff -ru a/rtl/ctb_regs.sv b/rtl/ctb_regs.sv
--- a/rtl/ctb_regs.sv
+++ b/rtl/ctb_regs.sv
@@ -18,6 +18,8 @@
   // Counters
   input  logic [1:0][31:0]  images_sent,
   input  logic [1:0][31:0]  images_aborted,
+  output logic [1:0]        clear_sent,
+  output logic [1:0]        clear_aborted,
 
   // Snapshot control from the unpackers
   input  logic [1:0]        snapshot_take,
@@ -39,7 +41,7 @@
   // ---------------------------------------------------------------------------
   // Constants
   // ---------------------------------------------------------------------------
-  localparam logic [31:0] ID_VALUE         = 32'h4354_4201;
+  localparam logic [31:0] ID_VALUE         = 32'h4354_4202;
   localparam logic [31:0] CONFIG_VALUE     = 32'(ctb_pkg::LANES_PER_SENSOR);
   localparam logic [10:0] HALF_WIDTH_MAX   = 11'(ctb_pkg::MAX_WIDTH / 2);
   localparam logic [10:0] HALF_WIDTH_RESET = 11'd1920;
@@ -162,6 +164,11 @@
       assign write_select[r] = stream_write & (register_offset == 4'(r));
     end
 
+    // A write to a counter clears it in the access cycle, decoded from the
+    // access registers; the counters stand in the frame arbiter
+    assign clear_sent[s]    = stream_write & (register_offset == REG_IMAGES_SENT);
+    assign clear_aborted[s] = stream_write & (register_offset == REG_IMAGES_ABORTED);
+
     // Narrow registers
     always_ff @(posedge clk) begin
       if (!rst_n) begin
diff -ru a/rtl/ctb_top.sv b/rtl/ctb_top.sv
--- a/rtl/ctb_top.sv
+++ b/rtl/ctb_top.sv
@@ -145,6 +145,8 @@
 
   logic [1:0][31:0] images_sent;
   logic [1:0][31:0] images_aborted;
+  logic [1:0]       clear_sent;
+  logic [1:0]       clear_aborted;
 
   // ---------------------------------------------------------------------------
   // Streams
@@ -309,6 +311,8 @@
     .beat_image_end (beat_image_end),
     .beat_error     (beat_error),
     .frame_close    (frame_close),
+    .clear_sent     (clear_sent),
+    .clear_aborted  (clear_aborted),
     .mac_tvalid     (mac_tvalid),
     .mac_tready     (mac_tready),
     .mac_tdata      (mac_tdata),
@@ -364,6 +368,8 @@
     .xfer_rdata          (xfer_rdata),
     .images_sent         (images_sent),
     .images_aborted      (images_aborted),
+    .clear_sent          (clear_sent),
+    .clear_aborted       (clear_aborted),
     .snapshot_take       (snapshot_take),
     .snapshot_enable     (snapshot_enable),
     .snapshot_half_width (snapshot_half_width),
