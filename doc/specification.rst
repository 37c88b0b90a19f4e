.. ---------------------------------------------------------------------------
.. specification.rst : Perovskite-CTB block specification
.. ---------------------------------------------------------------------------

==========================================
Perovskite-CTB camera transmit bridge
==========================================

Perovskite-CTB takes two CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes
and sends the coded lines as VLAN-tagged IEEE 1722 AVTP frames on one 64-bit AXI4-Stream to a
25GBASE-T1 MAC. It runs at 800 MHz on ASAP7, with 10 SRAM macros. Ports and registers are specified
in the interface description (Perovskite-CTB interface, sections 1 to 4).

1. Structure
============

The units, their instances and their level are given in the following table.

==================  ==================  =========  ==========================================================
Unit                Module              Instances  Function
==================  ==================  =========  ==========================================================
Unpacker            ctb_unpacker        2          RAW12 payload to pixel pairs, line checks, line descriptors
Coder lane          ctb_lane            4          Neighbour window, prediction, context, Golomb-Rice code, packer
Frame builder       ctb_frame_builder   2          Frame queue, frame closing, Ethernet, VLAN and AVTP header
Frame arbiter       ctb_frame_arbiter   1          Round robin of whole frames onto mac_*, image counters
Registers           ctb_regs            1          Register file in the clk_core domain
AHB bridge          ctb_ahb_bridge      1          AHB-Lite slave in the hclk domain
Wrappers            ctb_line_buffer,    \-         The only places where a kit macro, a kit clock gate or a
                    ctb_context_table,             synchroniser appears
                    ctb_frame_queue,
                    ctb_clock_gate,
                    ctb_sync,
                    ctb_reset_sync
==================  ==================  =========  ==========================================================

Sensor s (0 or 1) feeds unpacker s, which sends even image columns to lane 2s and odd columns to lane
2s+1. Frame builder s takes the coded words of lanes 2s and 2s+1. ctb_lane is hardened as its own
block; all other units form the level ctb_top.

The sizing parameter LANES_PER_SENSOR in ctb_pkg is 2 (CTB-SZ-01). Section 10 gives the cell counts
behind this choice.

2. Pixel stream and unpacker
============================

2.1 Beats
---------

A beat is one transfer on sen{s}_* (valid and ready high at a rising edge of clk_core). Byte n of a
beat is sen{s}_data[8n+7:8n]. The valid bytes are given by sen{s}_keep, contiguous from byte 0, all
four except in the last beat of a line. frame_start comes with the first beat of an image, line_end
with the last beat of each line, frame_end and crc_error only together with line_end (UP-IF-01).
The gPTP time of a beat is the value of ptp_time_ns in the clock cycle in which the beat is taken.

2.2 Pixels
----------

RAW12 packs two pixels in three bytes (UP-FN-01). For the bytes B0, B1, B2 of a pair, in the order
received:

====================  =====================================
Pixel                 Value
====================  =====================================
P0 (even column)      {B0, B2[3:0]}
P1 (odd column)       {B1, B2[7:4]}
====================  =====================================

Pair i of a line (i from 0) holds image columns 2i and 2i+1. P0 goes to lane 2s and P1 to lane 2s+1,
as lane column i. Only pairs 0 to WIDTH/2 - 1 are coded, where WIDTH is the image's snapshot of the
stream's WIDTH register (even, 2 to 3,840).

2.3 Images, lines and faults
----------------------------

An image opens with a beat that carries frame_start, and only when ENABLE is 1 in the snapshot that
this beat leaves in force. The beat takes a new snapshot of the stream's configuration registers
when CTRL.COMMIT is set, and otherwise keeps the previous one (section 6.4). Beats taken while no image is open, other than a frame_start beat, are dropped
(UP-FN-02).

A line of an open image starts with its first beat and ends with the beat that carries line_end.
Line numbers count from 0 at the first line of each image. At line end the unpacker finds a fault
(UP-FN-03) if any of these holds:

- crc_error is 1,
- the byte count of the line is not a multiple of 3,
- the line holds a number of pairs other than WIDTH/2 (pixels beyond WIDTH are not coded).

The last coded pair of a line carries px_last to both lanes. It is pair WIDTH/2 - 1 when the line
reaches WIDTH pixels, otherwise the last complete pair of the line. A line that ends with no complete
pair sends one pair of zero pixels in its place (UP-FN-04). px_image_last comes with px_last when the
line ends the image: with frame_end, or with a fault. Every image end therefore reaches the lanes as a
pixel pair.

A fault closes the image with an error mark (UP-FN-05). If the faulty line carries no frame_end, the
unpacker discards the following beats up to and including the next beat with line_end and frame_end,
or up to a beat with frame_start, which opens the next image. A fault on the last line of an image
drops nothing of the next image. This follows the stream adapter of the reference documents
(ocp_input_adapter: Architecture, section 4).

frame_start while an image is open (UP-FN-06) closes that image with an error before the frame_start
beat is taken: the gatherer's incomplete pair is dropped, and one pair of zero pixels with px_last and
px_image_last is sent. Inside an open line this pair ends that line, also after pair WIDTH/2 - 1 when
the line already holds WIDTH/2 pairs. Between two lines it forms a line of its own, with the next line
number. Its line end has the gPTP time of the frame_start beat. The frame_start beat is then taken as
the first beat of the new image.

2.4 Line descriptors and pre-close mark
---------------------------------------

For every line the unpacker tells its frame builder, at the line's first beat, the line number, image
start (line number 0), the gPTP time of that beat and the image's snapshot; at line end, image end,
error and the gPTP time of the line's last beat. The pair that lies 205 pairs before WIDTH/2 (pair
WIDTH/2 - 205, when WIDTH/2 > 205) carries the pre-close mark to the frame builder (section 4.2).

3. Coder lane
=============

3.1 Lane ports and handshake
----------------------------

The lane takes one pixel per cycle on px_* and gives 64-bit words on cw_*. Both use valid and ready:
a transfer happens at a rising edge of clk_core with valid and ready high, and a source holds its data
while valid is high and ready low (LN-IF-01).

=================  =========  =====  ===============================================================
Port               Direction  Width  Function
=================  =========  =====  ===============================================================
clk_core           in         1      Core clock
rst_core_n         in         1      Synchronous reset, active low, from the top's synchroniser
px_valid           in         1      Pixel valid
px_ready           out        1      Lane takes the pixel
px_data            in         12     Pixel
px_last            in         1      Last pixel of a line
px_image_last      in         1      With px_last: the line ends the image
cw_valid           out        1      Word valid
cw_ready           in         1      Frame builder takes the word
cw_data            out        64     Coded word, first bit of the line's code stream in bit 63
cw_last            out        1      Last word of a line
scan_en            in         1      Scan shift enable
test_mode          in         1      Test mode
scan_in            in         2      Scan chain inputs
scan_out           out        2      Scan chain outputs
=================  =========  =====  ===============================================================

px_ready is 0 while rst_core_n is low, and while the context table is reinitialised after an image:
for 92 cycles after the lane takes the image's last pixel, when its output does not stall.

3.2 Rows, columns and neighbours
--------------------------------

The lane numbers the rows of an image y = 0, 1, ... (it counts px_last, and starts again at 0 after
px_image_last) and the pixels of a row j = 0, 1, ... Row y of a lane holds its L pixels X[y][0] to
X[y][L-1]. Rows of one lane alternate the two colours of its columns, so the same-colour row above
row y is row y-2. The neighbours of X[y][j] are given below (LN-FN-01).

=========  ==========================  ====================================================
Sample     y >= 2                      y < 2
=========  ==========================  ====================================================
b          X[y-2][j], or the last      0
           pixel of row y-2 if j is
           not less than its length
c          X[y-2][j-1], or b if j = 0  0
d          X[y-2][j+1], or b if j+1    0
           is not less than the
           length of row y-2
a          X[y][j-1], or b if j = 0    X[y][j-1], or 0 if j = 0
=========  ==========================  ====================================================

3.3 Prediction and context
--------------------------

The median edge predictor (LN-FN-02):

- if c >= max(a, b): Px = min(a, b)
- else if c <= min(a, b): Px = max(a, b)
- else Px = a + b - c

The gradients D1 = d - b, D2 = b - c and D3 = c - a are each quantised to seven levels (LN-FN-03):

===========================  ======
D                            Q
===========================  ======
D <= -67                     -3
-67 < D <= -18               -2
-18 < D < 0                  -1
D = 0                        0
0 < D < 18                   1
18 <= D < 67                 2
D >= 67                      3
===========================  ======

Q = 49 Q1 + 7 Q2 + Q3 lies in -171 to 171. The sign s is 1 when Q < 0, and the context index is
abs(Q), 0 to 171: 172 contexts (LN-FN-04).

The prediction error is Errval = x - Px, negated when s = 1, then reduced modulo 4096 into -2048 to
2047: 4096 is added below -2048 and subtracted at 2048 and above (LN-FN-05).

Each context holds A (18 bits) and N (7 bits). All 172 contexts are A = 64, N = 1 after reset and
before the first pixel of every image (LN-FN-06). For each pixel, in pixel order (LN-FN-07):

1. k is the least k >= 0 with (N << k) >= A, from the context's A and N before this pixel's update.
2. A' = A + abs(Errval) and N' = N + 1.
3. If N' = 64 then A' = A' >> 1 and N' = 32.
4. A' and N' are the context's values for the next pixel with this index. The next pixel of the lane
   already sees them, in the following cycle (LN-TM-01).

3.4 Code
--------

MErrval = 2 Errval when Errval >= 0, else -2 Errval - 1 (LN-FN-08). With q = MErrval >> k the code
is, most significant bit first (LN-FN-09):

=================  ======================================================================
Case               Code
=================  ======================================================================
q < 11             q zeros, a one, then the k low bits of MErrval
q >= 11            11 zeros, a one, then the 12 bits of MErrval - 1 (escape, 24 bits)
=================  ======================================================================

No code is longer than 24 bits (LIMIT 24), and every code has at least one bit. The limit is set by
the line-close bound of section 8: at two pixels a cycle, 24-bit codes give at most 48 bits a cycle,
less than the output carries, and the codes of a line's last 410 pixels fit in one frame.

3.5 Packing
-----------

The codes of a row are appended to one bit stream, first code first. The stream is cut into 64-bit
words: the first bit of the row's stream is bit 63 of its first word (LN-FN-10). At the end of the row
the last word is padded with zeros to 64 bits and carries cw_last. Every row gives at least one word,
and no word holds bits of two rows.

4. Frame builder
================

4.1 Frames
----------

A frame of stream s carries one segment of one line: the header, then n0 words of lane 2s, then n1
words of lane 2s+1, with n0 + n1 at most 182 (FB-FN-01). The words of each lane leave in the order
the lane gave them. Every frame of a line carries the words that follow those of the line's previous
frame, lane by lane. A line can take one or more frames; its last frame, the closing frame, carries
the line end flag, and only it can carry image end and error.

4.2 Frame closing
-----------------

An open frame of a line closes when the first of these happens (FB-FN-02):

- it holds 182 words. A word beyond that waits for the next frame of the line.
- the pre-close mark of its line reaches the frame builder. The frame takes the words of both lanes
  that have reached the frame builder by then.
- both lanes have delivered their last word of the line and the line's end descriptor has arrived.
  This frame is the closing frame, and may hold no word.

A frame other than the closing frame holds at least one word, so a mark that finds the open frame
without a word closes no frame. Where a frame closes inside a line depends on the arrival times of
the lanes' words, so the order is free. The content of each lane's word stream and the header fields
are exact.

4.3 Frame format
----------------

Frames leave on mac_tdata eight bytes a beat, byte n of a beat in bits 8n+7 to 8n, the first byte of
the frame in byte 0 of the first beat. Every beat is full (mac_tkeep = 0xFF); mac_tlast marks the last
beat. Frame check sequence and padding to the minimum frame size are the MAC's. Multi-byte fields are
sent most significant byte first (FB-FN-03).

======  =====  ====================  ==============================================================
Byte    Size   Field                 Value
======  =====  ====================  ==============================================================
0       6      Destination MAC       Snapshot MAC_DA
6       6      Source MAC            Snapshot MAC_SA
12      2      TPID                  0x8100
14      2      TCI                   Snapshot VLAN_TCI
16      2      EtherType             0x22F0
18      1      subtype               Snapshot SUBTYPE
19      1      sv, version, mr, tv   0x81 (sv = 1, version 0, mr = 0, gv = 0, tv = 1)
20      1      sequence_num          Per stream, 0 after reset, +1 for every frame, modulo 256
21      1      reserved, tu          0x00
22      8      stream_id             Snapshot STREAM_ID
30      4      avtp_timestamp        Section 4.4
34      4      gateway_info          0
38      2      stream_data_length    14 + 8 (n0 + n1)
40      2      format specific       0
42      2      line number           Line number within the image, modulo 2^16
44      2      n0                    Words of lane 2s in this frame
46      2      n1                    Words of lane 2s+1 in this frame
48      1      flags                 Bit 0 image start, bit 1 image end, bit 2 error, bit 3 line
                                     end, bits 7:4 LANES_PER_SENSOR
49      1      segment               Frame number within the line, from 0
50      2      width                 Snapshot WIDTH
52      4      reserved              0
56      8 n    payload               n0 words of lane 2s, then n1 of lane 2s+1; word bit 63 in
                                     the first bit of its first byte
======  =====  ====================  ==============================================================

Image start is set on every frame of line 0. Image end and error are set on the closing frame of the
image's last line: image end on every image end, error when the image ended with a fault or with
frame_start inside the image.

4.4 Timestamp
-------------

avtp_timestamp is (gPTP time + PRESENT_OFFSET) modulo 2^32 (FB-FN-04). The closing frame of a line uses
the gPTP time of the line's last beat (for a line ended by frame_start, the time of that beat); every
other frame uses the time of the line's first beat.

5. Frame arbiter and counters
=============================

The arbiter sends whole frames. The next frame is chosen from the cycle before the last beat of a
frame is first offered on mac_*, also while that beat waits for mac_tready. If both frame builders
have a frame ready in that cycle, or both become ready in one later cycle, the stream that did not
send the last frame goes next. Otherwise the first frame to be ready goes (FA-FN-01).

IMAGES_SENT and IMAGES_ABORTED of a stream count in the clk_core cycle after the last beat of a frame
with image end leaves on mac_* (mac_tvalid, mac_tready and mac_tlast high), without or with error
(FA-FN-02). A counter read that meets this cycle returns the value before or after the count.

6. Registers
============

6.1 Access
----------

The register file is reached over AHB-Lite (ahb_*, hclk) through the bridge. Only 32-bit accesses
(ahb_size = 2) to word-aligned addresses are served. Other sizes get an ERROR response and change
nothing. Unmapped addresses read 0 and ignore writes, with an OKAY response (RG-FN-01).

6.2 Map
-------

The stream registers of stream s lie at 0x100 + 0x40 s.

=========  ===============  ======  ===========  ======================================================
Offset     Name             Access  Reset        Function
=========  ===============  ======  ===========  ======================================================
0x000      ID               RO      0x43544201   Block identifier and version
0x004      CONFIG           RO      0x00000002   LANES_PER_SENSOR in bits 3:0
+0x00      CTRL             RW      0x00000000   Bit 0 ENABLE: images are taken from the stream.
                                                   Bit 1 COMMIT: written 1, the next frame_start
                                                   takes a snapshot; reads 1 until then
+0x04      WIDTH            RW      0x00000F00   Pixels per line, bits 11:0, bit 0 reads 0, 2 to 3,840
+0x08      MAC_DA_HI        RW      0x00000000   Destination MAC bits 47:32 in bits 15:0
+0x0C      MAC_DA_LO        RW      0x00000000   Destination MAC bits 31:0
+0x10      MAC_SA_HI        RW      0x00000000   Source MAC bits 47:32 in bits 15:0
+0x14      MAC_SA_LO        RW      0x00000000   Source MAC bits 31:0
+0x18      VLAN_TCI         RW      0x00000000   TCI, bits 15:0
+0x1C      STREAM_ID_HI     RW      0x00000000   Stream ID bits 63:32
+0x20      STREAM_ID_LO     RW      0x00000000   Stream ID bits 31:0
+0x24      SUBTYPE          RW      0x00000003   AVTP subtype, bits 7:0 (CVF)
+0x28      PRESENT_OFFSET   RW      0x00000000   Presentation offset in ns
+0x2C      IMAGES_SENT      RO      0x00000000   Images sent without error
+0x30      IMAGES_ABORTED   RO      0x00000000   Images sent with error
=========  ===============  ======  ===========  ======================================================

Bits not named read 0. A WIDTH write above 3,840 stores 3,840, and a write below 2 stores 2
(RG-FN-02). Counters wrap at 2^32 and are cleared only by the clk_core reset.

6.3 Write timing
----------------

A write takes effect in the register file before the bridge ends the access with OKAY. A read returns
the value at one clk_core cycle during the access.

6.4 Snapshot
------------

The snapshot of a stream holds CTRL.ENABLE, WIDTH, MAC_DA, MAC_SA, VLAN_TCI, STREAM_ID, SUBTYPE and
PRESENT_OFFSET. A frame_start beat taken while CTRL.COMMIT is 1 copies the registers, as they are in
the cycle in which the beat is taken, into the snapshot and clears COMMIT (RG-FN-03). A frame_start
beat taken while COMMIT is 0 leaves the previous snapshot in force. An image keeps the snapshot in
force at its frame_start beat: the unpacker uses its WIDTH, and every frame of the image uses its
header fields, whatever is written to the registers later.

A CTRL write that sets COMMIT in the cycle in which a frame_start beat is taken leaves COMMIT set for
the next frame_start beat. Writing 0 to COMMIT has no effect. After the clk_core reset the snapshot
has ENABLE at 0, so no image opens until COMMIT has been set (RG-FN-04).

MAC_DA, MAC_SA and STREAM_ID take two 32-bit writes each. Software writes the configuration, then
CTRL with COMMIT set, and writes the configuration again only once COMMIT reads 0. A frame_start
beat between the writes of one change then finds COMMIT at 0, and no snapshot mixes old and new
values.

7. Clocks, resets and modes
===========================

clk_core (800 MHz) clocks all units but the AHB bridge, which runs on hclk (200 MHz, asynchronous).
rst_core_n and hresetn are asynchronous, active low at the ports, and synchronised in ctb_reset_sync
to synchronous resets of their domain.

- While the clk_core reset lasts, sen0_ready, sen1_ready and mac_tvalid are 0, and it clears the
  lanes, unpackers, frame builders, counters and register file (CK-RS-01). An AHB access that reaches
  the register file side during that reset, or waits on it, ends with ERROR.
- The hclk reset clears only the bridge. The register file keeps its values. An access in flight
  across either reset is applied whole or not at all, and never hangs the bus (CK-RS-02).
- Modes: func, and shift (scan_en = 1, test_mode = 1, both clocks at 100 MHz).

An access crosses to clk_core by a four-phase request and acknowledge. The register file holds
xfer_available low from its reset until it has seen the request low, and takes a request only while
xfer_available is high. The bridge ends an access with ERROR when it sees xfer_available low before
it raises the request, or while it waits for the acknowledge from the third hclk edge on (CK-RS-03).
The two samples before that edge were taken before the register file could see the request. A low
one among them may come from a core reset that has already ended, after which the register file
takes the request, so the bridge goes on waiting for the acknowledge. An access that ends with ERROR
therefore leaves nothing behind after the reset, and one that ends with OKAY was applied once.

8. Latency budget
=================

8.1 Bound
---------

The last pixel of a line reaches the MAC as the first beat of the line's closing frame at most 20
clk_core cycles after it enters, with mac_tready high and the other stream idle, for lines of at
least 64 pixels (CTB-TM-01, section 8.3). The presentation offset of section 4.4 rests on this bound.
The count is the number of clk_core edges from the edge that takes the sen{s}_* beat with line_end
to the edge that takes the closing frame's first beat on mac_*. The testbench reports the largest
count as line_close_latency_cycles.

8.2 Budget
----------

The budget of the closing path, stage by stage from the edge that takes the line_end beat into the
unpacker's input register, is given in the following table.

==================================================================  ===============  ========
Step                                                                Unit             Cycles
==================================================================  ===============  ========
Byte gatherer, the line's last pair into the held pair register     Unpacker         1
Second pair of the line still queued                                Unpacker         0 to 1
Channel register, unpacker to lane                                  Unpacker         1
L1 to L9, last pixel to the padded last word                        Coder lane       9
Second flush word                                                   Coder lane       0 to 1
Channel register, lane to frame builder                             Frame builder    1
Wait for the lane's gather register                                 Frame builder    0 to 2
Closing decision                                                    Frame builder    1
Header beat 0 into the mac_* output register                        Frame arbiter    1
Header beat 0 taken on mac_*                                        Frame arbiter    1
Pipeline                                                                             15 to 19
Left for repeater registers                                                          1
Bound                                                                                20
==================================================================  ===============  ========

The sensor offers four bytes a beat and the unpacker passes three a cycle to the lanes, so with a beat
offered in every cycle the unpacker can still hold two pairs of the line when it takes the line_end
beat. The lane takes one more cycle when the packer's accumulator holds 64 to 87 bits at line end,
which leave as two words (section 3.5). The last word waits in the frame builder's channel register
while its lane's gather register is full, up to two cycles, because the frame queue's port serves a
read first and the two lanes' writes in turn. One cycle is left below the bound for a repeater
register on a channel path between the unpackers, the lanes and the frame builders. The workload run
gives 17 and the close_boundary run 18 (section 11.1).

8.3 Frames ahead of the closing frame
-------------------------------------

The pipeline count of section 8.2 holds only if the closing frame finds mac_* free. A frame of the
same stream that is still leaving would otherwise hold it for up to 7 + 182 = 189 beats. The
pre-close mark (sections 2.4 and 4.2) prevents this. The frame open when the mark arrives closes
there, 205 pairs before the line's end and 2 cycles after the unpacker takes the marked pair. At one
pair a cycle, the last pair of the line is taken 204 cycles after the marked pair, and the closing
frame's first beat follows it by at least 14 cycles (section 8.2), 218 cycles after the marked pair.
The frame closed at the mark starts 2 cycles after it closes, or behind a full frame closed shortly
before it, and has left by then (in the close_boundary run, at most 156 cycles after the marked
pair).

Two further conditions hold for every line, because no code is longer than 24 bits (section 3.4).

- The closing frame never fills. It takes every word that reaches the frame builder after the mark.
  A lane's last 205 pixels code to at most 205 x 24 = 4,920 bits, 78 words with the padded last
  word. The words of earlier pixels still in the lane when the mark arrives add at most 10: seven
  codes in stages L1 to L7 and 87 bits in the packer (four words), four words in the output FIFO
  and two in the channel registers. Both lanes together give at most 176 words, below 182.
- Frames closed before the mark leave ahead of the closing frame. Two pixels a cycle give at most
  48 bits a cycle, and the output carries 182 words in 189 cycles, 61.6 bits a cycle. A full frame
  takes at least 243 cycles to fill and leaves within 205 cycles of closing, so no full frame
  queues behind another.

The bound therefore holds for lines of at least 64 pixels (CTB-TM-02). A line of 410 pixels or
fewer carries no mark and leaves as one frame. At 24-bit codes a line of 64 pixels gives at most
2 x 12 words, so its frame of 7 + 24 beats leaves within the 32 cycles in which the line arrives, and
no longer line needs more beats than cycles. Shorter lines sent back to back can arrive faster than
their frames of 7 + n0 + n1 beats leave, and their closing frames then wait for the frames ahead of
them. A line of 8 pixels or fewer sent right after an image ends is taken while the lanes
reinitialise their contexts (section 3.1), and waits for them too. The close_boundary run of section
11 drives lines whose last 410 pixels code to the longest codes that a search with the model finds,
and reports the largest count.

9. Levels, floorplan and clocking
=================================

The sizes in this section were estimated before the first synthesis. Measured figures are given
where a run has produced them, with the run; the run records hold the reports.

9.1 Levels
----------

ctb_lane is hardened once and placed four times in ctb_top. Lanes 1 and 3 are mirrored copies of
lanes 0 and 2. All other units are placed at the level ctb_top, which is the block delivered to the
chip. The levels are compared in the following table.

===========  ======================================  =============  ===========  ========
Level        Macros                                  Signal layers  Supply pins  IR drop
===========  ======================================  =============  ===========  ========
ctb_lane     fakeram7_2048x39 (line buffer) and      M2 to M5       M6           0.6%
             fakeregfile_128x64 (context table)
ctb_top      Two fakeram7_256x256 (frame queues)     M2 to M7       M8           1.4%
             and four ctb_lane blocks
===========  ======================================  =============  ===========  ========

9.2 Memories and core size
--------------------------

The ten SRAM macros take 20,260 um2, as the following table shows.

===================  =================  ==============  ======  ==============
Macro                Size (um)          Area (um2)      Count   Total (um2)
===================  =================  ==============  ======  ==============
fakeram7_2048x39     20.33 x 166.6      3,387.0         4       13,547.9
fakeregfile_128x64   8.36 x 33.6        280.9           4       1,123.6
fakeram7_256x256     33.25 x 84.0       2,793.0         2       5,586.0
Sum                                                     10      20,257.5
===================  =================  ==============  ======  ==============

Utilization is taken as in a flat layout: all standard cells of both levels, taps included and
fill and decap not, plus the ten SRAMs, over the core area of ctb_top (CTB-FP-01). The project's own
script computes it. Sign-off's figure utilisation_pct at ctb_top counts each lane's whole box as a
macro and is a different measure.

The cells of both levels take about 9,000 um2 after scan insertion, hold buffers (about five for
each SRAM input) and the clock tree. At 52%, (9,000 + 20,260) / 0.52 = 56,300 um2, rounded up to a
core of 57,000 um2. A core 1.1 times as wide as tall then measures 250 um by 228 um.

Since the RTL freeze the outline is fixed in the flow's settings, so that later growth of the cells
(hold buffers, ECOs) shows as utilization and not as a new outline. It was sized from run R08's
measured cell areas by flow/size_top.py, which make size-report still runs, as the following table
shows.

================================================  ==============
Figure                                            Value
================================================  ==============
Lane cells after placement, each                  1,021.8 um2
Top cells after placement, estimated              4,507.8 um2
Hold buffers at the SRAM inputs, estimated        479.7 um2
Cells of both levels                              9,504.5 um2
SRAMs                                             20,257.5 um2
Core for 52%, 1.1 times as wide as tall           250.914 x 228.104 um
Core on the M7 pitch and the row height           250.880 x 227.880 um
Die, with 2.16 um between die and core            255.200 x 232.200 um, 59,257 um2
================================================  ==============

The die lies inside the outline goal of 58,400 to 59,600 um2 set at the RTL freeze. The utilization
check holds the flat figure at the final stage to 51.5% to 53.0%. The lower end is what the frozen
design's cells reach with the fewest hold buffers seen (run R07, 804 buffers, 51.8%) less a few
tenths for placement repair; the upper end is the die-area goal's 53%. Placement alone gives 50.6%,
so the placement-stage check in CI keeps its wider band of 52% +/- 3 points.

9.3 Lane block
--------------

The lane block measures about 42 um by 174 um and is used to at most 70% inside (LN-FP-01). Its
height is the line buffer's 166.6 um and about 7 um for the rows and pin access at the south end.
Its width is the line buffer's 20.33 um beside a logic column of about 21.7 um. The line buffer
stands along one long edge with its pins facing the logic column. The context table sits beside the
context logic at the block's south end. All pins are on the south edge.

The box holds 7,308 um2, of which the two SRAMs take 3,668 um2 (50%). At 70% the lane's cells may
take 1,450 um2. The lane's share of the 9,000 um2 in proportion to its cells (8,750 of 50,000) is
1,575 um2, which would fill the box to 72%. The box width is therefore set from the lane's measured
cell area after the first synthesis. The routed lane of run R04 measures 42.024 um by 174.15 um,
with 1,169 um2 of cells, and its core is used to 67.9%.

9.4 Top floorplan
-----------------

The four lane blocks stand as strips from the north edge of the core, west to east in the order
lane 0, 1, 2, 3, and take 168 um of the width. Below them, 228 - 174 = 54 um are left as the south
channel. The unpackers sit at the west end of the channel, the register file and the AHB bridge in
its middle, and the frame arbiter at its east end beside the mac_* pins. The two frame queues stand
in the east column above the channel, one above the other (168 um of the 174 um), pins facing west.
Each frame builder sits between its queue and lane 3, in the 49 um left between them
(250 - 168 - 33.25 um).

All west-to-east traffic runs in the south channel, where repeater registers can stand. Nothing is
routed over a lane block except on M6 and M7 between its supply pins. Port edges are given in the
integration notes (Perovskite-CTB integration notes, section 4).

9.5 Clocking
------------

clk_core enters at the south centre and drives one tree for the top's registers, the frame queues
and the four lanes' clock pins. Each lane builds its own tree from its clock pin. The top's tree is
balanced to the lanes' registers: the lane's views give the registers' mean clock arrival behind the
clock pin at each corner, and the top's registers are brought within 10 ps at SS of the lane pins'
arrival plus that figure, so that the channel registers on both sides of a lane's edge see one
clock. hclk drives a separate small tree for the AHB bridge. There are no divided or generated
clocks.

The tree stages estimate clock wires at the capacitance that OpenRCX gives per routed um of clock
net (0.142 fF, run R08) with M5's resistance. On R08's routed trees this puts the estimated mean
register arrival 3.6% (lane) and 4.1% (top) above the extracted one at SS (run R10). A tree net that
drives more than 8 buffers gets a BUFx24 driver.

The registers of both levels, flat, must lie within 5% of the clock period (62.5 ps) of each other
at SS and FF. The SRAMs are clocked on a schedule of their own, which the clock check holds each SRAM
to, measured from the mean arrival of the registers of its own block. The schedule is given in the
following table.

==================  ==============  ==============  ============================================
SRAM                SS, ps          FF, ps          Reason
==================  ==============  ==============  ============================================
Frame queue         -130 to -40     -70 to -15      Fed from the net of the nearest clock gate,
(fakeram7_256x256)                                  one gate and one buffer level ahead of the
                                                    frame builder's registers, so that its inputs
                                                    need fewer hold buffers
Line buffer and     +30 to +80      +15 to +45      Fed by a buffer of its own from the net above
context table                                       the nearest leaf, at the macro's clock pin on
                                                    its edge; run R08 measured +55 to +59 ps at SS
                                                    and +25 to +36 ps at FF. This follows from the
                                                    feed, not from a timing need, and sign-off
                                                    times every path with it
==================  ==============  ==============  ============================================

Clock gating is explicit, through ctb_clock_gate (the kit's ICGx1, with SE tied to scan_en), one gate
for each register bank with a common enable: the lane pipeline (its advance), the frame builder's
gather registers and the two halves of its read-data register, and the register file. No gate is
inferred. A memory wrapper captures read data
outside the lane pipeline's gate, so a stall loses nothing (finding DR-10 of the design review).

Scan is full, muxed-D (the kit's SDFH), in 16 chains. No chain mixes clocks, so no lockup latch is
needed. Constraints by mode and the chain ports are given in the integration notes.

9.6 Power grid
--------------

The grid uses M1 rails, M5 and M6 straps in the top's own area, and M7 and M8 straps over the whole
die. Each lane has its own M5 and M6 straps and supply pins on M6. The supply pins of ctb_top are
on M8.

The static IR drop limit of 2% per rail is shared between the levels, since their drops add: 0.6%
inside a lane, from its M6 pins to its rails, and 1.4% at the top, from the M8 pins to the rails and
to the lanes' M6 pins (CTB-PW-01). The top takes the larger share because its grid carries the
current of the whole block, lanes included, while a lane's grid carries only its own current over
174 um. Both are checked at the requirement's macro powers: 1.2 mW per line buffer, 1.5 mW per
context table and 2.5 mW per frame queue, 15.8 mW for the ten. The logic's power comes from the
workload run.

9.7 Stage setup margins
-----------------------

Every stage from synthesis to detailed routing must show a setup slack at SS, in functional mode, of
at least its margin (CTB-TM-03). The margins are given in the following table.

====================  ========  =====================================================================
Stage                 Margin    Not yet seen at this stage
====================  ========  =====================================================================
Synthesis             190 ps    Cell places, wires, scan muxes, clock tree, repair
Floorplan             150 ps    Cell places and wires, with macro and pin places now fixed
Placement             75 ps     Clock tree, hold buffers and routed lengths, with wires estimated
                                by the fitted layer RC
Clock tree            50 ps     Routed lengths and layer use
Global route          25 ps     Detailed wiring and extracted parasitics
Detailed route        10 ps     Difference between the flow's parasitics and sign-off's extraction
====================  ========  =====================================================================

The margins shrink because each stage fixes more of what decides the path delay, so less is left for
later stages to take. They are first figures. Each is refined from the layer RC correlation and the
stage-to-stage slack of the runs, and none is lowered below its figure here without a written reason
in this section.

9.8 Hold margin and ECO
-----------------------

Hold repair from the clock tree on keeps a margin of 10 ps at FF at both levels. The lane keeps more
than it needs alone, because its paths read a few ps worse when timed flat inside the top. The top
kept 15 ps while the tree stage's clock wire estimate was 10 to 12% above extraction (run R08). With
the clock wires set from extraction (section 9.5), 15 ps took 1,512 more hold buffers than 10 ps for
the same hold at global route (run R10), so the top keeps 10 ps and the ECO stage repairs what the
extracted route still misses. The top's input port nets are long and their route estimate reads
slow against extraction (2.5 times on one scan port's net in run R15), so global route repairs the
top's hold once more with those nets' early delay at 0.4 of the estimate (flow baseline, section 8).

The ECO stage repairs what the extracted route still misses, on the routed database. It leaves the
clock network as routed: clock nets and the cells that drive them are marked dont_touch, and
unchanged cells are locked while new and resized ones are legalised. Only the nets on those cells
are routed again.

9.9 Spare cells
---------------

Both levels carry spare-cell groups from release 1.1 on, so that a change after tape-out costs metal
masks only (CTB-SP-01). A group holds 16 cells and one tie cell; its cells are named
spare_<group>_<kind>_<n> and its tie spare_<group>_tie.

=====================  ======  ==========================================================
Cell                   Number  Use in a metal-only change
=====================  ======  ==========================================================
INVx2                  2       inversion, a second stage of a buffer
NAND2x1, NOR2x1        2 each  two-input logic, the base of any gate
NAND3x1, NOR3x1        1 each  three-input decode
AND4x1, OR4x1          1 each  four-input enable and compare terms
AOI22x1, OAI22x1       1 each  2:1 mux and and-or terms
XOR2x1                 1       compare, parity, counter bits
BUFx4f                 1       a driver for a long ECO net
SDFHx1                 2       a register bit, of the scan flop kind that the scan stage places
=====================  ======  ==========================================================

All are RVT. ASAP7 has no gate-array cells that a metal change can configure, so the spares are
ordinary cells placed in advance. None is of the xp sizes: the platform bars them (its don't-use
patterns), and an xp25 output reaches about 80 um at 320 ps slew, too short for an ECO net that
joins a spare to its logic (design review, DR-22). The SDFH flop is on the platform's list only so
that synthesis maps to DFFHQN; the scan stage places SDFH in its stead, and the spares use the same
cell so that a spare register is scanned like every other once it is used.

Rules (CTB-SP-02 to CTB-SP-05):

- CTB-SP-02: the groups are inserted in the placement stage after scan stitching and tie repair and
  before detailed placement, which legalises them (flow/spares.tcl). The scan stage never sees them
  (DR-20).
- CTB-SP-03: every input of a group is tied low by the group's tie cell, outputs are open, and the
  flops' clock pins sit on the tie: they are on no chain and in no clock tree. Supply pins are joined
  before dont_touch is set on the logic cells, since global_connect skips a dont_touch instance
  (DR-21). The flops are not dont_touch, since a dont_touch flop stops the tree builder.
- CTB-SP-04: about 2% of each level's cells. The lane has 7 groups (112 cells), the top 35 (560
  cells). The groups are shared over 20 um bins of the core in proportion to the placed cells in
  each bin, and each stands at the centre of its bin's cells; the top keeps at least 20 groups in
  the east third of its core, where the frame builders, the register file and the frame arbiter
  stand. The run record gives the inventory by unit region.
- CTB-SP-05: a spare flop is an instance at a level's top (ctb_top, or ctb_lane in each lane copy)
  whose name starts with ``spare_`` and whose outputs are on no net. Its clock pin stays tied low until
  a metal-only change uses it, so it has no clock arrival, stands on no scan chain and has no reset.
  The landing check leaves its clock pin out of the unclocked endpoints, the flat timing check out of
  the unclocked registers, the clock skew check out of the clock arrivals, the scan shift check out
  of the flops that the chains must hold, and the four-state reset check out of the registers that
  need a reset. Each check reports the count in a note with this reason. A ``spare_`` name below a
  level's top, or a spare flop whose output is on a net, is checked like every other flop, and each
  check fails on an unclocked flop that is not a spare (tests/checks).

A metal-only change uses a spare in three steps: clear dont_touch on the spares it takes, lift the
inputs it needs from the tie net, and connect them and the output to the changed logic; the new
wires are routed with the clock nets held (design review, DR-24). Spare area counts in utilization
and in the lane box; in power and IR drop the spares are leakage only, and timing and the
equivalence checks see no path through them.

A uniform grid of one small gate a site was set aside: it puts as many spares in the empty north of
the top as in the east column, and fewer than 20 groups stood within reach of the counters (DR-22).

10. Sizing
==========

LANES_PER_SENSOR is 2 (CTB-SZ-01). The plan allowed 1 or 2, to be set after the first synthesis to
the value that brings the total nearest 50,000 cells. The value 1 (one lane with two line buffers at
half rate) would give one pixel a cycle per sensor, below the throughput goal of 1.95 pixels a cycle
(section 11.1) and below a four-lane 4.5 Gb/s D-PHY, so 2 is kept and 1 is not built. The RTL
therefore assumes two lanes per sensor, and the parameter appears only in the frame header.

The counts below are mapped cells of the synthesized netlists, before scan insertion, from the
flow's synthesis (flow/synth.tcl) at SS, of the RTL of commit 1e0c553 (run R06 and the top's run
R07).

==========================  =========  ============  ============  ============  ============
Unit                        Instances  Estimate,     Estimate,     Measured,     Measured,
                                       each          total         each          total
==========================  =========  ============  ============  ============  ============
Neighbour window            4          800           3,200         1,768         7,072
Predictor and quantiser     4          900           3,600         600           2,400
Context and table wrapper   4          2,400         9,600         1,524         6,096
Coder                       4          1,100         4,400         379           1,516
Packer                      4          2,200         8,800         818           3,272
Output FIFO, control,       4          1,350         5,400         2,200         8,800
line buffer wrapper
Coder lane (ctb_lane)       4          8,750         35,000        7,289         29,156
Unpacker                    2          1,500         3,000         1,739         3,478
Frame builder               2          4,500         9,000         8,447         16,894
Frame arbiter               1          1,000         1,000         1,418         1,418
Registers and AHB bridge    1          2,000         2,000         5,337         5,337
ctb_top, own cells          1          15,000        15,000        27,127        27,127
Total                                                50,000                      56,283
==========================  =========  ============  ============  ============  ============

The total is 13% above the estimate. Two units take most of the difference. Each frame builder
holds four 256-bit registers (two gather registers and the two halves of the read-data register)
with their muxes, against three in the estimate. The register file holds the live configuration and
two snapshot slots per stream (1,900 flops), so that a queued image keeps its header fields
(finding DR-05 of the design review). The lane's output FIFO (four 65-bit words with a two-word
push) is larger than its estimate. No function was added or removed to reach a count.

11. Verification
================

11.1 Testbench
--------------

One self-checking SystemVerilog testbench drives ctb_top through its ports, and is written from this
specification and the interface description independently of the RTL. The lane is tested where it
stands, as the instance dut.u_lane0 and its three copies. Every run compares every frame on mac_*
with the model's expected frame, field by field and word by word, and reads the counters over
AHB-Lite. The runs are named by the plusargs that select them, as the following table shows.

=========================  ======================================================  ==================
Run                        What it tests                                           Tags
=========================  ======================================================  ==================
+test=workload             Both sensors, back-to-back full-width lines, MAC        CTB-TM-01, DR-13
                           ready. Throughput, line close latency, activity for
                           power
+test=back_pressure        Widths from 2 to 3,840, across the pre-close            FB-FN-01, FB-FN-02,
                           threshold (408 to 414), under MAC back-pressure with    IF-MC-01, IF-MC-02,
                           both streams active. Round robin, counter reads while   IF-OR-04, IF-OR-07,
                           images end. 150 flat lines of 640 pixels behind a       FA-FN-01, DR-17
                           30,000-cycle MAC hold
+test=stalls               Random source and sink stalls in every pipeline state   IF-OR-01, DR-10
+test=unpacker_faults      CRC error, byte count and pixel count faults, a fault   UP-FN-02 to
                           on the last line, a fault followed by a lost            UP-FN-05, DR-06
                           frame_end, beats outside an image
+test=frame_start_abort    frame_start inside a line and between the lines of an   UP-FN-06, FA-FN-02,
                           open image, with the counters                           DR-07
+test=core_reset           rst_core_n alone in mid-traffic, with an AHB access in  CK-RS-01, IF-RS-01
                           flight, and an access in the first cycle after the      to IF-RS-03,
                           reset ends. Pulses of 3 and 40 cycles between rows      CK-RS-03, DR-08,
                           with the lanes drained, and 36 pulses of 3 cycles at    DR-14, DR-16
                           places in an AHB access
+test=hclk_reset           hresetn alone in the same cases                         CK-RS-02, IF-RS-04,
                                                                                   DR-08
+test=register_writes      Header registers and WIDTH written during images,       RG-FN-01 to
                           WIDTH limits, CTRL.ENABLE at 0, and the register map,   RG-FN-04, IF-RG-01
                           reset values, sizes, alignment, unmapped and            to IF-RG-06,
                           read-only addresses and wait states. Halves of MAC_DA   IF-OR-06, DR-05,
                           and STREAM_ID written around a frame_start without      DR-19
                           COMMIT, and CTRL.COMMIT read back
+test=dense_lines          Noise lines of more than 2 x 182 words, words of both   IF-OR-05,
                           lanes offered at 181 words. Behind a 4,000-cycle MAC    DR-02, DR-03
                           hold, short lines whose second full frame closes with
                           three frames queued while the other lane's last word
                           waits; each stream must close one such line with a
                           one-word frame
+test=back_to_back_images  Six back-to-back images, each decoded by the model,     LN-FN-06, LN-TM-01,
                           including flat ones that hit one context on             IF-OR-02, DR-04
                           consecutive pixels
+test=close_boundary       Lines whose last 410 pixels code to the most words a    CTB-TM-02, DR-01,
                           greedy search with the model finds, the other stream    DR-15
                           idle
+test=short_lines          Many one-pair lines behind a held MAC (event channel    UP-FN-01 to
                           full), last beats with keep 0x1, 0x3 and 0x7 in good    UP-FN-05,
                           and faulty lines, rows ending in two words under        FA-FN-01
                           back-pressure, and strict round robin with both
                           streams waiting
=========================  ======================================================  ==================

The workload run prints FIGURE sensor_pixels_per_cycle, the pixels of one sensor per cycle from the
first beat to the last of two back-to-back images of three full-width lines, with the MAC ready and
the other stream active. It must be at least 1.95, the throughput goal, which holds over the lines of
an image. The second image also waits 92 cycles while the lanes reinitialise their contexts (section
3.1), and the figure includes them. Three one-line images of 3,840 pixels would give 1.938 (11,520
pixels in 5,760 + 2 x 92 cycles). The run also prints FIGURE line_close_latency_cycles (section
8.1), which must be at most 20. Every run checks IF-HS-01, IF-SN-01 and IF-MC-03 on every transfer
and frame.

The register_writes run also drives pipelined AHB-Lite transfers with a second slave on the bus, and
the hclk_reset run checks the bridge reset in test mode. Every run fails on a gap in mac_tvalid
inside a frame (IF-MC-02).

A second bench, ctb_lane_tb, drives one ctb_lane through its own ports and compares every word on
cw_* with the model's. Its runs are lane_rows (rows of 1 to 1,920 pixels, short rows after long
ones), lane_gaps (random px_valid gaps, most often right after a row's last pixel, and cw_ready low
40% of the time), lane_images (23 back-to-back images under long cw_ready holds) and lane_reset (a
reset in the middle of a row with words in flight, and one right after an image's last pixel). It
counts for coverage and mutants at the lane level, and gate-level runs do not include it. Its rows
are never longer than the same-colour row two above, since the model refuses such rows, so no run
tests the neighbours past the end of row y-2 (section 3.2).

LANES_PER_SENSOR = 1 (finding DR-11) is not built, so no run covers it (section 10).

11.2 Model and decoder
----------------------

The Python model computes the coded words and frames of this specification from the same pixel
lines, marks and register writes as the testbench. Its decoder turns the frames back into pixels,
which must equal the input, so every run shows the coding lossless. The model's results reach the
testbench as prepared input files, since the testbench calls no outside code.

11.3 Gate-level runs
--------------------

Sign-off repeats every run on the synthesized netlist and on the final netlist, from random start
states and from all ones. The SRAMs are simulated by the project's own models of the three macros,
which replace the stored word on a write, return read data one cycle after the read and drive X
otherwise (finding DR-12). Sign-off also measures the runs' line and branch coverage and the share
of mutants that they catch.

11.4 The project's own checks
-----------------------------

Targets that the sign-off command does not measure are checked by the project's own scripts, run by
make signoff. They are listed in the following table. Their results are recorded with the runs
(Perovskite-CTB runs, from run R07 on for the checks that need the top's final netlist).

========================  =========================================================================
Check                     What it does
========================  =========================================================================
Scan shift                Simulates the final netlists in shift mode and passes a pattern through
                          each of the 16 chains, checking each chain's length and output, and fails
                          when the flops of the netlists, spare flops left out, are more than the
                          chains hold
Reset, four-state         Simulates in Icarus, from unknown flop and memory states, the RTL and the
                          final netlist of each level, with the project's SRAM models and the kit's
                          cell models (LVT and SLVT cells as their RVT models); the top's four lane
                          blocks are the lane's final netlist. Fails if a control output
                          (sen0_ready, sen1_ready, mac_tvalid, ahb_readyout, ahb_resp; px_ready and
                          cw_valid in the lane) is unknown after reset, or if a register that needs
                          a reset is unknown after the first clock edge in reset or at the end of
                          the held reset. A register needs a reset when the RTL makes its next
                          state a constant while its domain's reset is asserted. A register that
                          stays unknown passes only when the edge reached its clock pin and a SAT
                          proof shows its D input constant under reset (two frame builder write
                          pointer bits, whose reset logic computes x AND NOT x). Instances named
                          spare_* are left out and counted (section 9.9); a spare_* flop that is
                          clocked, drives a net or has an RTL register's name is checked like any
                          other
Flat timing               Reads both levels' final netlists and parasitics in OpenSTA, every lane
                          copy by its instance, in both modes at SS and FF, and fails on any path
                          from an input port to an output port (IF-TM-01) and on any register that
                          no clock reaches, spare flops left out (section 9.9)
Utilization               Computes the utilization of section 9.2 and the lane's fill of
                          section 9.3
SLVT share                Counts SLVT cells against all cells of both levels at every stage from
                          placement on, against 28%
Clock skew                Times both levels' final netlists flat with their extraction, one corner
                          a session, holds the registers of both levels to 5% of the period at SS
                          and FF and each SRAM to its schedule of section 9.5
Timing exceptions         Counts the endpoints of every exception of ctb_top in both modes, and
                          fails on one that is not a synchroniser's first stage, a reset
                          synchroniser's input or handshake data that the crossing proof covers
Crossing proof            Proves with SymbiYosys that the handshake data captured across clk_core
                          and hclk is stable around its capture, shows the proof failing on three
                          damaged copies of the RTL and on a 2:1 clock ratio, and runs the same
                          assertions in the top bench's twelve runs
Hand-off SDC              Times each stand-alone hand-off SDC file in OpenSTA with nothing else
                          loaded and compares it with the project's SDC and the final stage
                          (make views-handoff)
Layer RC correlation      Compares placement and global-route wire estimates with OpenRCX
                          extraction of the routed block: total wire capacitance within 5%, and
                          90% of nets over 20 um within 15%, for each level
Stage margins             Compares each stage's setup slack with its margin of section 9.7
Mutant proof              Proves with SymbiYosys that the lane's surviving sign-off mutant (output
                          FIFO entry 2, struct bit 21, data bit 20, stuck at 0 on a pop) and its
                          neighbour data bit 21 change no output under every input that the packer
                          can drive, and that entry 3's data bits 39:0 always hold 0; both proofs
                          fail with those bits of the packer's second word left free (make check-
                          mutant-proof)
Spare inventory           Lists each level's spare groups with their unit region, fails on a level
                          without spares or with a group that lacks a cell of the mix, and counts
                          the spares of each kind within 40 um of the top's image counters and
                          read-data register (section 9.9)
Base digest               Writes each level's base layers (die, core, pins, every instance with
                          master, origin, orientation and status, fill and spares included) as a
                          digest with its SHA-256, and compares a build's final databases with the
                          release's committed digests (runs/base; make base-digest, make check-
                          base-digest)
Floorplan and scan        In CI, holds the placed design and the flow's settings to the
                          floorplan and scan targets: utilization, keep-outs, pin sides, macro
                          orientation, chains and routing layers
========================  =========================================================================

12. Design review
=================

This specification, in its first form as the block's plan, was reviewed against the requirements
before design work started, and was corrected for each finding. The findings, their failing cases,
fixes and the runs that cover them are listed in the design review (Perovskite-CTB design review,
section 1).

13. RTL freeze
==============

The RTL is frozen at commit a900867. The first full pass through the flow (the lane's run R06 and the
top's run R07) and the second review of the plan called for the last changes before it, which are
listed in the following table.

=====================================================  ==========================================
Change                                                 Reason
=====================================================  ==========================================
Codes limited to 24 bits (section 3.4)                 Design review, DR-15
CTRL.COMMIT for the snapshot (section 6.4)             Design review, DR-19
Bridge judges xfer_available from the third hclk edge  Failing test, +test=core_reset (DR-16)
of its wait (section 7)
Window's column 0 taken from row_start                 Sign-off's rtl check on the lane, run R04
Frame FIFO stores bits 10:3 of the frame length        Sign-off's rtl check on the top, run R07
=====================================================  ==========================================

After commit a900867 an RTL change needs a reason from a run's report, a review finding or a failing
test, named in its commit message. The last change of the table was made after the top of run R07
had been built, so that run's database holds the RTL of commit 1e0c553. Run R08 rebuilt both levels
from the frozen RTL.
