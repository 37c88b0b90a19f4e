diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -406,8 +406,9 @@
   synchroniser always sees, and the register file serves it although the bridge has returned to
   idle. The master sees the access cut by the reset and must read the counter to learn the
   outcome. The system must not select the block in the 4 hclk cycles after hresetn rises (IF-RS-04
-  of the interface description). A clear write whose address phase falls there has no defined
-  response, but it clears its counter exactly when it ends with OKAY.
+  of the interface description). A clear write whose address phase is taken there while the bridge
+  is still in reset ends with OKAY at the next edge and clears nothing (section 7). One taken once
+  the bridge has left reset clears its counter exactly when it ends with OKAY.
 
 5.4 Tests of the clear
 ----------------------
@@ -433,8 +434,9 @@
 +test=hclk_reset           FA-FN-06      Two clears cut by the hclk reset, one with hresetn low from a cycle
                                          before its address phase and one in its data phase, must each leave
                                          their counter at 0 or unchanged. The run sees one of each. A clear
-                                         in the first hclk cycle after the reset must leave 0 after OKAY and
-                                         the count unchanged after ERROR
+                                         taken at the first rising hclk edge after hresetn rises, while the
+                                         bridge is in reset, must end with OKAY without a wait state and
+                                         leave the count unchanged
 +test=core_reset           FA-FN-06      Counters 0 after the clk_core reset
 Every run                  FA-FN-04      Each counter is read twice at the end of the run, against the
                                          images counted since reset or since its last clear
@@ -519,6 +521,13 @@
   the register file side during that reset, or waits on it, ends with ERROR.
 - The hclk reset clears only the bridge. The register file keeps its values. An access in flight
   across either reset is applied whole or not at all, and never hangs the bus (CK-RS-02).
+- While the bridge is in reset, ahb_readyout is 1 and ahb_resp is 0 (IF-RS-02 of the interface
+  description), so an address phase taken then ends with OKAY at the next edge and has no effect.
+  The bridge leaves reset at the second rising hclk edge after hresetn rises, or the third where
+  hresetn rises too close to the first for the synchroniser to take it. An address phase taken at
+  that edge is held and served from the next edge, with wait states, as any access. The bridge
+  knows that it has left reset only in the cycle after that edge, from its synchronised reset, and
+  reads no other stage of the reset synchroniser.
 - Modes: func, and shift (scan_en = 1, test_mode = 1, both clocks at 100 MHz).
 
 An access crosses to clk_core by a four-phase request and acknowledge. The register file holds
@@ -961,8 +970,12 @@
                            reset ends. Pulses of 3 and 40 cycles between rows      CK-RS-03, DR-08,
                            with the lanes drained, and 36 pulses of 3 cycles at    DR-14, DR-16,
                            places in an AHB access                                 FA-FN-06
-+test=hclk_reset           hresetn alone in the same cases, and counter clears     CK-RS-02, IF-RS-04,
-                           across and after it                                     DR-08, FA-FN-06
++test=hclk_reset           hresetn alone in the same cases, and counter clears     CK-RS-02, IF-RS-02,
+                           across and after it. Writes taken at the first and the  IF-RS-04, DR-08,
+                           second rising hclk edge after hresetn rises. A write    FA-FN-06
+                           at each of edges 5 to 16 of a 30-cycle reset, with
+                           ahb_readyout 1 and ahb_resp 0 in every cycle of the
+                           reset
 +test=register_writes      Header registers and WIDTH written during images,       RG-FN-01 to
                            WIDTH limits, CTRL.ENABLE at 0, and the register map,   RG-FN-04, IF-RG-01
                            reset values, sizes, alignment, unmapped and            to IF-RG-06,
@@ -1162,3 +1175,27 @@
 The RTL patch adds no register, so the changed netlist keeps release 1.1's registers for the
 equivalence check. The clear's path runs from the register file's access registers through the
 write decode to the 128 counter bits, within one clk_core cycle.
+
+15. Release 1.3
+===============
+
+Release 1.3 changes the AHB bridge of ctb_top in metal only, on release 1.1's routed top, together
+with the change of release 1.2. The lane, the register map and the ID (0x43544202) are not changed.
+The behaviour that changes is given in the following table.
+
+==========================================  ==================================  ==================================
+Case                                        Releases 1.1 and 1.2                Release 1.3
+==========================================  ==================================  ==================================
+Address phase taken while the bridge is in  ahb_readyout 0 in the two hclk      ahb_readyout 1 and ahb_resp 0 in
+reset                                       cycles after it                     every cycle of the reset (section
+                                                                                7), no effect
+Address phase taken at the first rising     Held and served with wait states    Ends with OKAY at the next edge,
+hclk edge after hresetn rises                                                   no effect
+==========================================  ==================================  ==================================
+
+Patches 50 to 70 change the bridge's RTL, the testbench (the hclk_reset run of section 11.1) and
+this specification. The patched bridge holds an address phase only while early_first is set and
+hrst_n is high, and has no early_second. Two spare logic cells, a NOR2 and an INVx2, take over the
+bridge's two nets that carry the hold and its inverse. The RTL patch adds no register. Release 1.1's
+early_second flop stays in the layout, its output read in functional operation by no cell that
+reaches a register or a port.
