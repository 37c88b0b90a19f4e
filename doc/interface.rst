.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and transfer rules of ctb_top
.. ---------------------------------------------------------------------------

========================
Perovskite-CTB interface
========================

ctb_top takes two sensor streams and the gPTP time, sends AVTP frames to the MAC, and is configured
over an AHB-Lite slave. This description gives what is seen at each of its ports and registers, in
enough detail to check the block from its ports alone. The function behind the ports is given in the
block specification (Perovskite-CTB camera transmit bridge), cited here as "specification, section
N". Where the two differ, the specification holds.

1. Ports
========

1.1 Timing budgets
------------------

The budget of a port is the delay outside the block in functional mode, counted from the clock edge
as it arrives, on the mean, at the block's registers. Minimum delays are 0 at every port. The
budgets assume a BUFx2_ASAP7_75t_R driving each input and a 10 fF load on each output. In shift
mode (scan_en = 1, test_mode = 1, both clocks at 10 ns) every port has 3.0 ns each way.

Every output depends only on registers of its clock's domain, never on an input in the same cycle
(IF-TM-01). In particular, sen{s}_ready does not depend on sen{s}_valid, and mac_tvalid
and mac_tdata do not depend on mac_tready.

1.2 Sensor streams
------------------

Each sensor s (0 or 1) has the following ports. Sensor s feeds lanes 2s and 2s+1 and frame builder
s.

====================  ====  =====  ========  ===================================================  ======
Port                  Dir   Width  Clock     Function                                             Budget
====================  ====  =====  ========  ===================================================  ======
sen{s}_valid          in    1      clk_core  Beat offered                                         550 ps
sen{s}_ready          out   1      clk_core  The block takes the beat                             550 ps
sen{s}_data           in    32     clk_core  Payload bytes, byte n in bits 8n+7 to 8n             550 ps
sen{s}_keep           in    4      clk_core  Valid bytes, contiguous from byte 0                  550 ps
sen{s}_frame_start    in    1      clk_core  First beat of an image                               550 ps
sen{s}_frame_end      in    1      clk_core  With line_end, the line is the image's last          550 ps
sen{s}_line_end       in    1      clk_core  Last beat of a line                                  550 ps
sen{s}_crc_error      in    1      clk_core  With line_end, the line failed its CRC               550 ps
====================  ====  =====  ========  ===================================================  ======

1.3 MAC stream
--------------

The frames of both streams leave on one AXI4-Stream, with the following ports.

====================  ====  =====  ========  ===================================================  ======
Port                  Dir   Width  Clock     Function                                             Budget
====================  ====  =====  ========  ===================================================  ======
mac_tvalid            out   1      clk_core  Beat offered                                         600 ps
mac_tready            in    1      clk_core  The MAC takes the beat                               600 ps
mac_tdata             out   64     clk_core  Frame bytes, byte n in bits 8n+7 to 8n               600 ps
mac_tkeep             out   8      clk_core  Valid bytes, always 0xFF                             600 ps
mac_tlast             out   1      clk_core  Last beat of a frame                                 600 ps
====================  ====  =====  ========  ===================================================  ======

1.4 gPTP time
-------------

The time comes from a counter outside the block, in the clk_core domain.

====================  ====  =====  ========  ===================================================  ======
Port                  Dir   Width  Clock     Function                                             Budget
====================  ====  =====  ========  ===================================================  ======
ptp_time_ns           in    32     clk_core  gPTP time in ns, modulo 2^32                         500 ps
====================  ====  =====  ========  ===================================================  ======

1.5 AHB-Lite
------------

The register file is reached through an AHB-Lite slave with the following ports. Their AHB-Lite
names are given in the function column.

====================  ====  =====  ========  ===================================================  ======
Port                  Dir   Width  Clock     Function                                             Budget
====================  ====  =====  ========  ===================================================  ======
hclk                  in    1      \-        AHB-Lite clock, 200 MHz, asynchronous to clk_core    \-
hresetn               in    1      \-        Reset of the hclk domain, asynchronous, active low   \-
ahb_sel               in    1      hclk      HSEL                                                 2.0 ns
ahb_addr              in    12     hclk      HADDR[11:0]                                          2.0 ns
ahb_trans             in    2      hclk      HTRANS                                               2.0 ns
ahb_write             in    1      hclk      HWRITE                                               2.0 ns
ahb_size              in    3      hclk      HSIZE                                                2.0 ns
ahb_wdata             in    32     hclk      HWDATA                                               2.0 ns
ahb_ready             in    1      hclk      HREADY, the bus's ready                              2.0 ns
ahb_readyout          out   1      hclk      HREADYOUT, this slave's ready                        2.0 ns
ahb_resp              out   1      hclk      HRESP, 0 OKAY, 1 ERROR                               2.0 ns
ahb_rdata             out   32     hclk      HRDATA                                               2.0 ns
====================  ====  =====  ========  ===================================================  ======

1.6 Core clock, reset and test
------------------------------

The remaining ports are listed in the following table. scan_en and test_mode are 0 in functional
operation.

====================  ====  =====  ========  ===================================================  ======
Port                  Dir   Width  Clock     Function                                             Budget
====================  ====  =====  ========  ===================================================  ======
clk_core              in    1      \-        Core clock, 800 MHz                                  \-
rst_core_n            in    1      \-        Reset of the clk_core domain, asynchronous, active   \-
                                             low
scan_en               in    1      both      Scan shift enable                                    Shift mode
test_mode             in    1      both      Test mode, 1 during shift and capture                Shift mode
scan_in               in    16     both      Chain inputs, chains 0 to 14 on clk_core, chain 15   Shift mode
                                             on hclk
scan_out              out   16     both      Chain outputs, as scan_in                            Shift mode
====================  ====  =====  ========  ===================================================  ======

2. Transfers
============

2.1 Handshake
-------------

On sen{s}_* and mac_*, a beat is transferred at a rising edge of clk_core at which valid and ready
are both high (IF-HS-01). Data, keep and marks are read only at a transfer. What the source does
between transfers has no effect, so a sensor may change or withdraw a beat that has not been taken.

sen{s}_ready can be low in any cycle, for back-pressure from the lanes and the frame queue, during a
reset, and while a lane reinitialises its contexts after an image, about 90 cycles from shortly after
the image's last beat (92 cycles with the next image offered at once and the MAC ready). It is not
held low for lack of an open image. A stream that has no open image, because CTRL.ENABLE is 0 or no
frame_start has come, still takes its beats and drops them (IF-SN-01).

As the source on mac_*, the block holds mac_tvalid high, and mac_tdata, mac_tkeep and mac_tlast
unchanged, from the cycle a beat is offered until it is taken (IF-MC-01). It offers a beat without
waiting for mac_tready. Within a frame mac_tvalid stays high from the first beat to the beat with
mac_tlast, since a frame starts only once all its words are in the frame queue or will reach it
before their beat (IF-MC-02). Between frames mac_tvalid may be low for any number of cycles. A
clk_core reset is the only exception to both rules (section 4.2).

2.2 Sensor beats and lines
--------------------------

The bytes of a line are sent in order, four to a beat, byte n of a beat in sen{s}_data[8n+7:8n].
Every line starts in byte 0 of a new beat. sen{s}_keep is 0xF in every beat but the last of a
line, which has its valid bytes contiguous from byte 0 (0x1, 0x3, 0x7 or 0xF). frame_start comes
with the first beat of an image, line_end with the last beat of each line, and frame_end and
crc_error only together with line_end. A line can be a single beat. A line of 3,840 pixels, for
example, is 5,760 bytes in 1,440 full beats, and one of 3,838 pixels is 5,757 bytes, whose last
beat has sen{s}_keep = 0x1.

The block reads frame_end and crc_error only with line_end, and does not check sen{s}_keep against
these rules. How bytes form pixel pairs, and how lines, images and faults are handled, is given in
specification, sections 2.2 and 2.3. The gPTP time of a beat is defined in
specification, section 2.1.

2.3 MAC frames
--------------

A frame is 7 + n0 + n1 beats long: seven header beats, then one beat for each payload word, where
n0 + n1 is 0 to 182. A frame is therefore 7 to 189 beats, or 56 to 1,512 bytes without the frame
check sequence. Every beat is full, and the header and payload fields are those of specification,
section 4.3. Byte b of a frame is byte b mod 8 of beat b / 8 (integer division), in
mac_tdata[8n+7:8n] for n = b mod 8.

Beat 2, for example, holds bytes 16 to 23. mac_tdata[7:0] is 0x22 and mac_tdata[15:8] is 0xF0 (the
EtherType), [23:16] is SUBTYPE, [31:24] is 0x81, [39:32] is sequence_num, [47:40] is 0x00,
[55:48] is stream_id[63:56] and [63:56] is stream_id[55:48].

The header is exactly seven beats, so every payload word fills one beat. Word bit 63 is sent first,
which puts a payload word w on mac_tdata byte-reversed: mac_tdata[8n+7:8n] = w[63-8n:56-8n] for n
= 0 to 7 (IF-MC-03). A frame without payload words is 56 bytes long, below the Ethernet minimum, and
the MAC pads it.

3. Registers
============

3.1 AHB-Lite transfers
----------------------

The slave takes an address phase at a rising edge of hclk with ahb_sel, ahb_ready and ahb_trans[1]
high (NONSEQ or SEQ). Each such transfer is served as a single access, so bursts are served beat by
beat. The data phase follows, in which the slave inserts wait states with ahb_readyout low and ends
the access with ahb_readyout high. An ERROR response takes two cycles: ahb_resp high with
ahb_readyout low, then ahb_resp high with ahb_readyout high. ahb_rdata is valid in the last cycle of
a read that ends with OKAY, and is not defined otherwise. The responses are given in the following
table (IF-RG-01).

============================================================  =========  ===========  =================
Transfer                                                      Response   Wait states  Effect
============================================================  =========  ===========  =================
ahb_sel low, or IDLE or BUSY                                  OKAY       None         None
ahb_size other than 2 (32 bits)                               ERROR      Yes          None
ahb_size 2, ahb_addr[1:0] not 0                               ERROR      Yes          None
ahb_size 2, aligned, while the bridge sees the clk_core       ERROR      Yes          None
reset, or with its address phase at the end of an access
that the reset ended with ERROR (section 4.3)
ahb_size 2, aligned, to a register                            OKAY       Yes          Read or write
ahb_size 2, aligned, write to a read-only register            OKAY       Yes          None
ahb_size 2, aligned, write to a counter (RWC)                 OKAY       Yes          Clears it
ahb_size 2, aligned, unmapped address                         OKAY       Yes          Reads 0, write
                                                                                      ignored
============================================================  =========  ===========  =================

Every 32-bit access crosses to the clk_core domain and back through the bridge's request and
acknowledge, so its number of wait states varies with the phase of the two clocks. With both clocks
running at their functional frequencies, an access has at most 16 wait states: the data phase ends
at the latest at the 17th rising hclk edge after the edge that takes the address phase (IF-RG-02).
The bound includes the wait for the previous access's handshake to return to idle. Accesses are
served one at a time in bus order, so a read after a write to the same register returns the value
stored by that write.

A write takes effect in the register file before the access ends with OKAY. A read returns the value
of the register in one clk_core cycle between the address phase and the end of the access, all 32
bits from that one cycle (IF-RG-03). Reads have no side effect.

3.2 Register map
----------------

The registers are listed in the following table with their addresses. The stream registers of
stream s lie at 0x100 + 0x40 s, and the addresses of both streams are given. All other addresses
are unmapped.

================  ==============  ======  ==========  ===========================================
Address           Name            Access  Reset       Function
================  ==============  ======  ==========  ===========================================
0x000             ID              RO      0x43544202  Block identifier 0x435442 in bits 31:8,
                                                      revision in bits 7:0 (section 3.4)
0x004             CONFIG          RO      0x00000002  LANES_PER_SENSOR in bits 3:0
0x100, 0x140      CTRL            RW      0x00000000  Bit 0 ENABLE, images are taken from the
                                                      stream. Bit 1 COMMIT, written 1, the
                                                      next frame_start takes a snapshot; reads
                                                      1 until then
0x104, 0x144      WIDTH           RW      0x00000F00  Pixels per line in bits 11:0, 2 to 3,840,
                                                      bit 0 reads 0
0x108, 0x148      MAC_DA_HI       RW      0x00000000  Destination MAC bits 47:32 in bits 15:0
0x10C, 0x14C      MAC_DA_LO       RW      0x00000000  Destination MAC bits 31:0
0x110, 0x150      MAC_SA_HI       RW      0x00000000  Source MAC bits 47:32 in bits 15:0
0x114, 0x154      MAC_SA_LO       RW      0x00000000  Source MAC bits 31:0
0x118, 0x158      VLAN_TCI        RW      0x00000000  TCI in bits 15:0
0x11C, 0x15C      STREAM_ID_HI    RW      0x00000000  Stream ID bits 63:32
0x120, 0x160      STREAM_ID_LO    RW      0x00000000  Stream ID bits 31:0
0x124, 0x164      SUBTYPE         RW      0x00000003  AVTP subtype in bits 7:0 (CVF)
0x128, 0x168      PRESENT_OFFSET  RW      0x00000000  Presentation offset in ns
0x12C, 0x16C      IMAGES_SENT     RWC     0x00000000  Images sent without error
0x130, 0x170      IMAGES_ABORTED  RWC     0x00000000  Images sent with error
================  ==============  ======  ==========  ===========================================

RWC: a 32-bit aligned write of any data clears the register to 0, and a read has no side effect.
Bits not named read 0 and ignore writes. All reset values are those after the clk_core reset. The
hclk reset changes no register.

3.3 Effects of writes and counts
--------------------------------

A write to WIDTH stores the 32-bit value written, taken as unsigned, limited to 2 to 3,840, with bit
0 cleared (IF-RG-04). A write of 0x00001000 stores 3,840, a write of 0 or 1 stores 2, and a write
of 3,839 stores 3,838.

Writes to the configuration registers (CTRL to PRESENT_OFFSET) change nothing in an open image. Each
image uses the snapshot in force at its frame_start beat (specification, section 6.4). A frame_start
beat takes a new snapshot only while CTRL.COMMIT is 1, and clears COMMIT; otherwise the previous
snapshot stays in force (IF-RG-06). Software writes the configuration, then CTRL with ENABLE as
wanted and COMMIT at 1, and waits for COMMIT to read 0 before it writes the configuration again.
The HI and LO halves of MAC_DA, MAC_SA and STREAM_ID are separate registers, and a frame_start beat
between their writes finds COMMIT at 0, so no snapshot holds a new half and an old half. After the
clk_core reset the snapshot has ENABLE at 0, and a stream sends nothing until its first COMMIT.

Clearing CTRL.ENABLE, with COMMIT, does not end an open image, which ends as usual, and the next
frame_start beat takes the snapshot and opens no image. A frame_start beat taken while an image is
open and the snapshot in force after it has ENABLE at 0 closes the open image with an error
(specification, section 2.3) and is then dropped (IF-RG-05).

IMAGES_SENT and IMAGES_ABORTED count in the clk_core cycle after the last beat of a frame with image
end is taken on mac_* (specification, section 5). They wrap from 0xFFFFFFFF to 0. The clk_core reset
clears all four. A 32-bit aligned write of any data to one of them clears that counter to 0 before
the write ends with OKAY, and leaves the other three unchanged (IF-RG-07). A byte, halfword or
unaligned write to a counter ends with ERROR and changes nothing, as every such access does
(IF-RG-01). A clear and a count of the same counter in one clk_core cycle leave it at 0: the count is
lost. Where the write and the image end come close together, the outcome seen at the ports is given
in section 5 (IF-OR-08). The hclk reset does not clear the counters; a clearing write that it cuts
clears its counter or not, as the specification's section 5.3 gives.

3.4 Revisions
-------------

The ID register's bits 7:0 give the revision of the register interface. The revisions differ as
given in the following table; ports, timing and every other register are the same.

========  =========  ===========  ===================================================
Revision  Release    ID reads     IMAGES_SENT, IMAGES_ABORTED
========  =========  ===========  ===================================================
0x01      1.0, 1.1   0x43544201   RO: a 32-bit write ends with OKAY and changes
                                  nothing; only the clk_core reset clears them
0x02      1.2        0x43544202   RWC: a 32-bit write of any data clears the counter
                                  (IF-RG-07)
========  =========  ===========  ===================================================

Software tells the revisions apart by the ID register. On revision 0x01 a counter can only be
cleared by the clk_core reset, and software that needs a count over an interval reads the counter
at both ends and takes the difference modulo 2^32, which also serves on revision 0x02.

4. Resets
=========

4.1 Reset timing
----------------

rst_core_n and hresetn are asynchronous and active low. In functional operation (test_mode at 0)
each is synchronised to its own clock, so a domain enters reset at most 4 cycles of its clock after
its port falls, and leaves reset at most 4 cycles after the port rises (IF-RS-01). The clock must
run while the port is low. A low level of at least 4 cycles always resets the domain. A shorter one
resets the domain either fully or not at all. A reset of either domain alone is allowed at any time,
in any state of the other, and so are both together.

4.2 Ports during and after each reset
-------------------------------------

The ports of each interface during and after the reset of either domain are given in the following
table (IF-RS-02).

==============  ==========================================  ==========================================
Ports           clk_core reset (rst_core_n)                 hclk reset (hresetn)
==============  ==========================================  ==========================================
sen{s}_*        sen{s}_ready is 0 while the domain is in    No effect
                reset. After it, ready rises when the
                unpacker can take a beat. The open image
                is lost, and beats before the next
                frame_start are dropped. CTRL.ENABLE is 0
                after the reset, so no image opens until
                it is written 1
mac_*           mac_tvalid is 0 while the domain is in      No effect
                reset, and the other outputs are not
                defined. A frame cut by the reset ends
                without mac_tlast. Queued frames are lost.
                sequence_num restarts at 0
ptp_time_ns     Not read                                    No effect
ahb_*           Accesses end with ERROR (section 4.3)       ahb_readyout is 1 and ahb_resp is 0 while
                                                            the domain is in reset
Registers       Reset values, counters 0                    Kept
==============  ==========================================  ==========================================

A clk_core reset is the only case in which mac_tvalid falls before a beat is taken, or a frame ends
without mac_tlast. The MAC must then drop the incomplete frame.

4.3 AHB accesses and resets
---------------------------

The bridge sees the clk_core reset as a level synchronised to hclk. The level is taken from the
clk_core domain's own synchronised reset, so the bridge sees the reset end only after the register
file side has left it. The bridge sees the reset from at most 4 hclk cycles after rst_core_n falls
until at most 5 hclk cycles after rst_core_n rises, with clk_core running at 800 MHz. While it
sees the reset, every 32-bit access ends with ERROR and changes nothing (IF-RS-03). The register file
takes no request after its reset until it has seen the request low, so an access whose address phase
is taken at the edge that ends an access that the reset ended with ERROR can end with ERROR too.

An access that has reached the register file side, and has not been acknowledged, when that side
enters reset ends with ERROR once the bridge sees the reset. It may or may not have been applied,
but the reset then sets every register to its reset value in either case. An access that the
register file acknowledged before its reset can end with OKAY. The reset then sets the register to
its reset value.

An access in flight when hresetn falls is applied whole or not at all (specification, section 7).
The bridge's address and data registers have no reset for this reason. After the hclk reset, the
first access waits until the register file side has finished any access cut by the reset, within
the bound of IF-RG-02, and then is served as usual.

An AHB-Lite slave cannot refuse an address phase, so the system must not select the block during the
4 hclk cycles after hresetn rises, while the bridge may still be in reset (IF-RS-04). The first
address phase may be taken at the fifth rising hclk edge after hresetn rises. An address phase
inside those 4 cycles has no defined effect, but it never hangs the bus. One taken while the bridge
is still in reset ends at the next edge with OKAY and has no effect (IF-RS-02).

5. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given in the following
table, or that their order is free.

=========================  ===========================================  =====================================
Place                      Requests                                     Outcome
=========================  ===========================================  =====================================
Frame queue port           Read for the output and write of a gather    The read goes first. The write waits
                           register in the same cycle                   in its gather register, and a lane
                                                                        whose gather register is full is
                                                                        stopped by cw_ready. No word is lost
                                                                        or reordered (IF-OR-01)
Context table              Update by one pixel and read for the next    The next pixel sees the update in
                           pixel with the same context                  the following cycle, whatever the
                                                                        distance and stalls. The coded words
                                                                        equal those of the sequential rule
                                                                        of specification, section 3.3
                                                                        (IF-OR-02)
Line buffer entry          Read of row y-2 and write of row y           The read goes first. Row y is
                                                                        written over row y-2 after the read
                                                                        (IF-OR-03)
Frame arbiter              Both frame builders have a frame ready       Whole frames only. The next frame
                           when the next frame is chosen                is chosen from the cycle before the
                                                                        last beat of a frame is first
                                                                        offered on mac_*, also while that
                                                                        beat waits for mac_tready. If both
                                                                        frame builders have a frame ready
                                                                        in that cycle, or both become ready
                                                                        in one later cycle, the stream that
                                                                        did not send the last frame goes
                                                                        next. Otherwise the first frame to
                                                                        be ready goes. After the clk_core
                                                                        reset, stream 0 goes first
                                                                        (IF-OR-04)
Frame closing              182 words reached, the pre-close mark, or    The frame closes once. Which of two
                           the line end in one cycle, or two words      words offered at 181 goes into this
                           offered at 181 words                         frame is free. The other opens the
                                                                        next frame, and no frame holds more
                                                                        than 182 words (IF-OR-05)
Configuration registers    A CTRL write with COMMIT in flight while a   A write that ended before the beat
                           frame_start beat is taken                    was taken sets COMMIT for that
                                                                        beat, and the image gets the new
                                                                        snapshot. A write whose address
                                                                        phase came after it sets COMMIT
                                                                        for the next beat. Otherwise the
                                                                        order is free, the snapshot whole
                                                                        (IF-OR-06)
Counters                   A read while an image end is counted         The read returns the count before or
                                                                        after the event, the order being
                                                                        free, all 32 bits from one cycle.
                                                                        Two counters read one after the
                                                                        other are from different cycles
                                                                        (IF-OR-07)
Counters                   A clearing write (revision 0x02) while an    With A the hclk edge of the write's
                           image end of that counter is counted         address phase, B the edge at which it
                                                                        ends with OKAY and M the clk_core
                                                                        edge at which the image's last beat
                                                                        is taken on mac_*: M no later than
                                                                        A + 8.75 ns leaves 0, M no earlier
                                                                        than B - 15 ns leaves 1, and between
                                                                        the two either is correct
                                                                        (specification, section 5.2)
                                                                        (IF-OR-08)
Register file              An access and the clk_core reset             Section 4.3
Register file              An access and the hclk reset                 Section 4.3
=========================  ===========================================  =====================================
