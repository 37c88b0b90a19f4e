diff -ru a/rtl/ctb_ahb_bridge.sv b/rtl/ctb_ahb_bridge.sv
--- a/rtl/ctb_ahb_bridge.sv
+++ b/rtl/ctb_ahb_bridge.sv
@@ -61,7 +61,6 @@
   logic       transfer_served;
   logic       served_held;
   logic       early_first;
-  logic       early_second;
   logic       early;
   logic       start;
   logic       start_served;
@@ -70,18 +69,22 @@
   assign address_phase   = response_end & ~early & ahb_sel & ahb_trans[1] & ahb_ready;
   assign transfer_served = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
 
-  // The reset synchroniser releases the bridge two hclk edges after hresetn
-  // rises. An address phase taken at those edges is held here and served
-  // at the first edge out of reset, with wait states until then.
+  // The reset synchroniser ends the bridge's reset at a rising hclk edge. An
+  // address phase taken at that edge is held here and served from the next
+  // edge, with a wait state in the cycle after the edge that took it. One
+  // taken at an earlier edge of the reset is not held: ahb_readyout is 1
+  // while the bridge is in reset, so its data phase ends with OKAY at the
+  // next edge and the transfer has no effect. The held phase is known to be
+  // taken at the release edge only in the cycle after it, from the reset
+  // level itself, so no stage of the reset synchroniser but its last is read.
   always_ff @(posedge hclk) begin
-    early_first  <= address_phase & ~hrst_n;
-    early_second <= early_first & ~hrst_n;
+    early_first <= address_phase & ~hrst_n;
     if (address_phase) begin
       served_held <= transfer_served & ~xfer_request;
     end
   end
 
-  assign early        = early_first | early_second;
+  assign early        = early_first & hrst_n;
   assign start        = address_phase | early;
   assign start_served = early ? served_held : transfer_served;
 
