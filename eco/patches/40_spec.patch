diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -317,6 +317,129 @@
 with image end leaves on mac_* (mac_tvalid, mac_tready and mac_tlast high), without or with error
 (FA-FN-02). A counter read that meets this cycle returns the value before or after the count.
 
+5.1 Counter clear
+-----------------
+
+A 32-bit aligned AHB-Lite write of any data to IMAGES_SENT or IMAGES_ABORTED clears that counter to
+0 (FA-FN-03). The register file decodes the clear from its own access registers in the clk_core
+cycle in which it serves the write, and the counter takes 0 at the edge that ends this cycle, at
+which the register file also raises its acknowledge. The clear therefore takes effect before the
+bridge ends the write with OKAY, like every register write (section 6.3). Byte and halfword writes
+and unaligned writes to a counter end with ERROR from the bridge and change nothing, since the
+bridge serves only 32-bit aligned accesses (section 6.1, and IF-RG-01 of the interface description,
+which stands unchanged). A write to one counter leaves the other three unchanged, and a read of a
+counter has no side effect (FA-FN-04).
+
+The clear acts on a counter as its synchronous reset does, and adds no register (design review,
+DR-27). A clear registered for one cycle before it reaches the counters was set aside, because a
+metal-only change could take that register only from a spare flop (section 9.9). A clear by write
+was chosen over saturation of the counters at 0xFFFFFFFF, which the testbench cannot reach within a
+run (design review, DR-23).
+
+5.2 Clear and count in one cycle
+--------------------------------
+
+When a clear and the step of the same counter fall on one clk_core edge, the clear wins, so the
+counter reads 0 and that image is not counted (FA-FN-05). A clear that also kept the count (counter at 1)
+was set aside, because it changes the increment of all 32 bits where the chosen order needs only
+the reset term of each bit.
+
+Since the counter steps in the cycle after its image's last beat leaves, the result follows the
+order of two events at the ports: the last beat on mac_* and the write on ahb_*. The edge of the
+clear is not visible at the ports, because the write crosses to clk_core and its acknowledge back to
+hclk through two-flop synchronisers. The ports bound it, with the names of the following table.
+
+==========  ==================================================================================
+Name        Meaning
+==========  ==================================================================================
+A           Rising hclk edge at which the address phase of the clearing write is taken
+B           Rising hclk edge at which the write's data phase ends with OKAY
+K           Rising clk_core edge at which the counter takes 0
+M           Rising clk_core edge at which the last beat of a frame with image end is taken on
+            mac_*, for the cleared counter's stream and kind
+t_hclk      hclk period, 5.0 ns
+t_core      clk_core period, 1.25 ns
+==========  ==================================================================================
+
+The bounds of K follow from the handshake of section 7.
+
+- The bridge raises its request at the hclk edge after A at the earliest. The register file's
+  synchroniser passes it at the second clk_core edge after it rises, the next edge loads the access
+  registers, and the edge after that is K. K therefore lies later than A + t_hclk + 3 t_core.
+- The acknowledge rises at K. The bridge's synchroniser passes it at the second hclk edge after K,
+  the next edge ends the wait, and the data phase ends at the edge after that, which is B. K
+  therefore lies earlier than B - 3 t_hclk.
+
+The counter's value after the write, with no other image end of its kind near the write, is given in
+the following table (FA-FN-05).
+
+============================================  ====================================================
+Last beat of the image taken at M             Counter after the write
+============================================  ====================================================
+M no later than A + t_hclk + 3 t_core         0. The count came before the clear, or in the cycle
+                                              of the clear and is lost
+M after A + t_hclk + 3 t_core and before      0 or 1. The order is free
+B - 3 t_hclk
+M no earlier than B - 3 t_hclk                1. The count came after the clear
+============================================  ====================================================
+
+At the functional clocks the window runs from A + 8.75 ns to B - 15 ns. Its length is the sum of the
+two synchronisers' sampling delays, each up to one period of its clock, so it is at most t_core +
+t_hclk (6.25 ns, 5 clk_core cycles) long. It is one period longer where the first flop of a
+synchroniser samples its input as it changes and resolves to the old value. A write that meets the
+handshake of the previous access still returning to idle waits in the bridge before it raises its
+request, and its window is longer by that wait. In the testbench the two clocks keep one phase,
+hclk's edges 0.995 ns after those of clk_core, at which B - A is 25 ns and the window holds exactly
+one clk_core edge.
+
+5.3 Clear and resets
+--------------------
+
+A clear meets either reset as follows (FA-FN-06).
+
+- The clk_core reset sets all four counters to 0 (CK-RS-01), whatever clear or count is in flight.
+  A clear write that meets the reset ends with OKAY or ERROR as any access does (section 7), and
+  the counters read 0 after the reset in either case, plus the images counted after it.
+- The hclk reset leaves the counters as they are. A clear write cut by it is applied whole or not at
+  all. It clears its counter exactly when the bridge had raised its request before it entered
+  reset. A raised request stays high for at least one hclk period, which the register file's
+  synchroniser always sees, and the register file serves it although the bridge has returned to
+  idle. The master sees the access cut by the reset and must read the counter to learn the
+  outcome. The system must not select the block in the 4 hclk cycles after hresetn rises (IF-RS-04
+  of the interface description). A clear write whose address phase falls there has no defined
+  response, but it clears its counter exactly when it ends with OKAY.
+
+5.4 Tests of the clear
+----------------------
+
+The runs of section 11.1 that check the clear are given in the following table.
+
+=========================  ============  ====================================================================
+Run                        Tags          What it checks
+=========================  ============  ====================================================================
++test=unpacker_faults      FA-FN-03,     Once images have been sent and aborted on both streams, the MAC is
+                           FA-FN-04,     held and each counter is read twice. Byte writes at bytes 0 and 3,
+                           IF-RG-01      halfword writes at bytes 0 and 2 and an unaligned word write end
+                                         with ERROR and change nothing. Four 32-bit writes of different data
+                                         clear one counter each, and the other three read unchanged. The
+                                         counts after the clear are checked exactly at the end of the run
++test=short_lines          FA-FN-03 to   The same, clearing in the reverse order, so that every counter reads
+                           FA-FN-05      unchanged after a write to every other. Then 20 races, in which the
+                                         last beat of a frame with image end is held and taken at clk_core
+                                         edge 3 to 12 after the address phase of a write to its counter.
+                                         Edges 3 to 7 lie before the window, edge 8 inside it and edges 9 to
+                                         12 after it. At edge 7 the count falls in the cycle of the clear.
+                                         Each result is checked against the table of section 5.2
++test=hclk_reset           FA-FN-06      Two clears cut by the hclk reset, one with hresetn low from a cycle
+                                         before its address phase and one in its data phase, must each leave
+                                         their counter at 0 or unchanged. The run sees one of each. A clear
+                                         in the first hclk cycle after the reset must leave 0 after OKAY and
+                                         the count unchanged after ERROR
++test=core_reset           FA-FN-06      Counters 0 after the clk_core reset
+Every run                  FA-FN-04      Each counter is read twice at the end of the run, against the
+                                         images counted since reset or since its last clear
+=========================  ============  ====================================================================
+
 6. Registers
 ============
 
@@ -335,7 +458,8 @@
 =========  ===============  ======  ===========  ======================================================
 Offset     Name             Access  Reset        Function
 =========  ===============  ======  ===========  ======================================================
-0x000      ID               RO      0x43544201   Block identifier and version
+0x000      ID               RO      0x43544202   Block identifier 0x435442 in bits 31:8, version in
+                                                   bits 7:0 (0x02 from release 1.2, section 14)
 0x004      CONFIG           RO      0x00000002   LANES_PER_SENSOR in bits 3:0
 +0x00      CTRL             RW      0x00000000   Bit 0 ENABLE: images are taken from the stream.
                                                    Bit 1 COMMIT: written 1, the next frame_start
@@ -350,12 +474,13 @@
 +0x20      STREAM_ID_LO     RW      0x00000000   Stream ID bits 31:0
 +0x24      SUBTYPE          RW      0x00000003   AVTP subtype, bits 7:0 (CVF)
 +0x28      PRESENT_OFFSET   RW      0x00000000   Presentation offset in ns
-+0x2C      IMAGES_SENT      RO      0x00000000   Images sent without error
-+0x30      IMAGES_ABORTED   RO      0x00000000   Images sent with error
++0x2C      IMAGES_SENT      R/WC    0x00000000   Images sent without error
++0x30      IMAGES_ABORTED   R/WC    0x00000000   Images sent with error
 =========  ===============  ======  ===========  ======================================================
 
 Bits not named read 0. A WIDTH write above 3,840 stores 3,840, and a write below 2 stores 2
-(RG-FN-02). Counters wrap at 2^32 and are cleared only by the clk_core reset.
+(RG-FN-02). R/WC reads the register, and a 32-bit write of any data clears it to 0. Counters wrap at
+2^32 and are cleared by the clk_core reset and by a 32-bit write (section 5.1).
 
 6.3 Write timing
 ----------------
@@ -742,6 +867,21 @@
 and in the lane box; in power and IR drop the spares are leakage only, and timing and the
 equivalence checks see no path through them.
 
+A change that uses a spare flop needs three more things (CTB-SP-06), because the flop then becomes a
+clocked register that is on no scan chain.
+
+- Its clock pin joins a leaf net of the clock tree, which adds a sink. The ECO sign-off
+  configuration lists the flop under the exceptions of its frozen clock tree, with this reason, and
+  the flat clock skew is checked again against its limit.
+- The flop joins a scan chain. The change names the chain, the flops between which it is stitched
+  and the chain's new length, and the scan definition of the integration notes is changed with it.
+- The scan shift check runs again on the changed netlist, since a used flop is no longer left out as
+  a spare (CTB-SP-05).
+
+Release 1.2 uses no spare flop (section 14). Its clear is decoded from the register file's access
+registers in the cycle of the access (section 5.1, design review DR-27), so the clock tree and the
+chains of release 1.1 stay as they are.
+
 A uniform grid of one small gate a site was set aside: it puts as many spares in the empty north of
 the top as in the east column, and fewer than 20 groups stood within reach of the counters (DR-22).
 
@@ -794,8 +934,9 @@
 One self-checking SystemVerilog testbench drives ctb_top through its ports, and is written from this
 specification and the interface description independently of the RTL. The lane is tested where it
 stands, as the instance dut.u_lane0 and its three copies. Every run compares every frame on mac_*
-with the model's expected frame, field by field and word by word, and reads the counters over
-AHB-Lite. The runs are named by the plusargs that select them, as the following table shows.
+with the model's expected frame, field by field and word by word, and reads each counter twice over
+AHB-Lite at its end. The runs are named by the plusargs that select them, as the following table
+shows.
 
 =========================  ======================================================  ==================
 Run                        What it tests                                           Tags
@@ -810,17 +951,18 @@
                            30,000-cycle MAC hold
 +test=stalls               Random source and sink stalls in every pipeline state   IF-OR-01, DR-10
 +test=unpacker_faults      CRC error, byte count and pixel count faults, a fault   UP-FN-02 to
-                           on the last line, a fault followed by a lost            UP-FN-05, DR-06
-                           frame_end, beats outside an image
+                           on the last line, a fault followed by a lost            UP-FN-05, DR-06,
+                           frame_end, beats outside an image. Counter clears and   FA-FN-03, FA-FN-04,
+                           refused counter writes (section 5.4)                    DR-25
 +test=frame_start_abort    frame_start inside a line and between the lines of an   UP-FN-06, FA-FN-02,
                            open image, with the counters                           DR-07
 +test=core_reset           rst_core_n alone in mid-traffic, with an AHB access in  CK-RS-01, IF-RS-01
                            flight, and an access in the first cycle after the      to IF-RS-03,
                            reset ends. Pulses of 3 and 40 cycles between rows      CK-RS-03, DR-08,
-                           with the lanes drained, and 36 pulses of 3 cycles at    DR-14, DR-16
-                           places in an AHB access
-+test=hclk_reset           hresetn alone in the same cases                         CK-RS-02, IF-RS-04,
-                                                                                   DR-08
+                           with the lanes drained, and 36 pulses of 3 cycles at    DR-14, DR-16,
+                           places in an AHB access                                 FA-FN-06
++test=hclk_reset           hresetn alone in the same cases, and counter clears     CK-RS-02, IF-RS-04,
+                           across and after it                                     DR-08, FA-FN-06
 +test=register_writes      Header registers and WIDTH written during images,       RG-FN-01 to
                            WIDTH limits, CTRL.ENABLE at 0, and the register map,   RG-FN-04, IF-RG-01
                            reset values, sizes, alignment, unmapped and            to IF-RG-06,
@@ -841,9 +983,10 @@
                            idle
 +test=short_lines          Many one-pair lines behind a held MAC (event channel    UP-FN-01 to
                            full), last beats with keep 0x1, 0x3 and 0x7 in good    UP-FN-05,
-                           and faulty lines, rows ending in two words under        FA-FN-01
-                           back-pressure, and strict round robin with both
-                           streams waiting
+                           and faulty lines, rows ending in two words under        FA-FN-01,
+                           back-pressure, and strict round robin with both         FA-FN-03 to
+                           streams waiting. Counter clears and 20 races of a       FA-FN-05, DR-23,
+                           clear with a count (section 5.4)                        DR-25
 =========================  ======================================================  ==================
 
 The workload run prints FIGURE sensor_pixels_per_cycle, the pixels of one sensor per cycle from the
@@ -991,3 +1134,31 @@
 test, named in its commit message. The last change of the table was made after the top of run R07
 had been built, so that run's database holds the RTL of commit 1e0c553. Run R08 rebuilt both levels
 from the frozen RTL.
+
+14. Release 1.2
+===============
+
+Release 1.2 changes the function of ctb_top in metal only, on release 1.1's routed top. The lane
+is not changed. The registers that change are given in the following table.
+
+=============================  ===============================  ===================================
+Register                       Release 1.1 (ID version 0x01)    Release 1.2 (ID version 0x02)
+=============================  ===============================  ===================================
+ID (0x000)                     0x43544201                       0x43544202
+IMAGES_SENT (0x12C, 0x16C)     Read-only, writes ignored,       A 32-bit aligned write of any data
+                               cleared only by the clk_core     clears it, other sizes keep their
+                               reset                            ERROR response (section 5.1)
+IMAGES_ABORTED (0x130, 0x170)  As IMAGES_SENT                   As IMAGES_SENT
+=============================  ===============================  ===================================
+
+The RTL, testbench, model and specification of release 1.1 stay as they are, so that the flow still
+rebuilds release 1.1's database. Release 1.2 is a set of patches, which make eco-src applies in their
+numbered order to a copy of these files. In the RTL, ctb_regs decodes the clear, ctb_frame_arbiter
+takes it and ctb_top joins the two. The testbench changes are those of section 5.4. Only the ID
+value changes in the model, which has no counters. The patched RTL is synthesised again with the
+frozen synthesis script, and the change is made on release 1.1's routed top with spare logic cells
+only (section 9.9).
+
+The RTL patch adds no register, so the changed netlist keeps release 1.1's registers for the
+equivalence check. The clear's path runs from the register file's access registers through the
+write decode to the 128 counter bits, within one clk_core cycle.
