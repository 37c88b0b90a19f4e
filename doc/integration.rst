.. ---------------------------------------------------------------------------
.. integration.rst : ctb_top datasheet for chip integration
.. ---------------------------------------------------------------------------

================================
Perovskite-CTB integration notes
================================

ctb_top is delivered to the chip as one hard block on ASAP7. It holds its four ctb_lane blocks and
ten SRAM macros, runs from one supply on two asynchronous clocks, and has 315 signal pins on its
west, south and east edges. Its ports, registers and transfer rules are given in the interface
description (Perovskite-CTB interface), and its function, floorplan and clocking in the block
specification (Perovskite-CTB camera transmit bridge). These notes give what the chip needs around
the block.

Every figure carries the run that gave it (Perovskite-CTB runs). Run R08 built both levels with make
from the RTL frozen at commit a900867 and the flow of commit 180f59a, streamed the GDS with the flow
of commit 6049559, and gave SIGNOFF PASS at both levels. The release run R12 built both levels with
make signoff from commit bc8fec6 in a clean clone, and its figures replace R08's wherever R12
measured them. Release 1.1 (run R17, commit 3b0e9f6, the same RTL with spare cells in both levels)
was built the same way. Release 1.3 is release 1.1's routed top with a change in metal only
(specification, section 15). It holds release 1.2's change, by which the image counters are cleared
by a 32-bit register write and the ID reads 0x43544202 (Perovskite-CTB interface, section 3.4), and
a change of its own to the AHB bridge: ahb_readyout is 1 and ahb_resp 0 in every cycle of the hclk
reset, so an address phase taken while the bridge is in reset ends with OKAY at the next edge and
has no effect, and one taken at the edge at which the bridge leaves reset is held and served
(section 3). The lanes are release 1.1's, and the register map and the ID are release 1.2's. At the
top, 18 spare cells are rewired (release 1.2's 16, a NOR2 and an INVx2), the bridge flop
early_second, which has no function in release 1.3, takes a spare group's tie-low net as its next
state, and 69 nets are routed again; every cell, pin, the outline and the clock tree are release
1.1's. Release 1.3's figures are those of its release run R22, which built release 1.1 and then the
ECO'd top with make signoff from commit c7eb1a1 in a clean clone, and gave SIGNOFF PASS at ctb_lane,
ctb_top and ctb_top_eco. The
clock, port and hand-off tables of sections 2.2, 2.3, 5 and 12 give R22's figures of the ECO'd top,
as `make integration-tables RUN=R22` (scripts/integration_tables.py) printed them from R22's build
folder, and the block table gives R22's figures where R22 measured them. Figures that carry R19
(release 1.2), R17, R12 or R08 were not measured again for release 1.3. Figures that rest on the
SRAMs' typical views or on the lanes' abstract are estimates, and are marked so.

1. Block
========

The block's main figures are given in the following table.

==========================  ==========================================================  =====
Figure                      Value                                                       Run
==========================  ==========================================================  =====
Die                         255.2 by 232.2 um                                           R08
Core                        250.83 by 227.88 um, 2.16 um inside the die on every side   R08
Lane blocks                 4, each 42.024 by 174.15 um, lanes 1 and 3 mirrored         R08
SRAM macros                 4 line buffers and 4 context tables inside the lanes, 2     R08
                            frame queues at the top
Placed cells                31,363 at the top, 7,793 in each lane (final stage          R17
                            reports), spare cells included: 35 groups of 17 at the
                            top, 7 in each lane; release 1.3 adds or removes none
                            and uses 18 of the top's spare cells
Utilization                 52.2% flat (cells of both levels and the SRAMs over the     R22
                            top's core), 67.2% inside the lane box
Supply                      VDD and VSS, pins on M8, no power domains                   R08
Metal used                  M1 to M8. Signals on M2 to M7, supply on M1, M2 and M5 to   R08
                            M8
Signal pins                 315 (84 west, 156 south, 75 east, none north)               R12
Setup slack, SS             +59.5 ps in sign-off, lanes by their views (estimate),      R22
                            +57.9 ps flat (release 1.1, R17: +65.8 and +64.7 ps)
Hold slack, FF              +5.0 ps in sign-off and flat (release 1.1, R17: +5.1 ps)    R22
Sign-off                    SIGNOFF PASS at ctb_lane (27 checks), ctb_top_eco (30)      R22
                            and release 1.1's ctb_top (29), each also with --release
==========================  ==========================================================  =====

2. Clocks, modes and insertion delay
====================================

2.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, with no divided or generated clock inside.
Their constraints in each mode are given in the following table.

==========  ========  ============  ==================  ============  ==================
Clock       Port      func period   func uncertainty    shift period  shift uncertainty
                                    (setup, hold)                     (setup, hold)
==========  ========  ============  ==================  ============  ==================
clk_core    clk_core  1.25 ns       35 ps, 8 ps         10 ns         35 ps, 8 ps
hclk        hclk      5.0 ns        150 ps, 8 ps        10 ns         150 ps, 8 ps
==========  ========  ============  ==================  ============  ==================

The modes are set by two ports, as the following table shows. Capture at the functional clock is not
timed as a mode of its own.

=======  =======  =========  ==================================================================
Mode     scan_en  test_mode  Use
=======  =======  =========  ==================================================================
func     0        0          Operation. Port budgets of section 5
shift    1        1          Scan shift at 100 MHz on both clocks, 3.0 ns each way at every
                             port
=======  =======  =========  ==================================================================

Sign-off checks setup and hold at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with
5% on-chip variation on cells and nets, early and late. The SRAMs, which have only a typical view,
take 10%. Every crossing between the clocks, and every path from an asynchronous reset port to its
synchroniser, is bounded by set_max_delay 1.25 ns with -ignore_clock_latency and has no hold check
(section 8).

2.2 Insertion delay
-------------------

The insertion delay of clk_core, from the input of the SDC's port driver (BUFx2_ASAP7_75t_R) in
front of the clock pin to its sinks, is given in the following table (ps, R22). The project's clock
check measured it at SS and FF on the flat design of both final netlists with each level's
extraction, one corner a session in OpenSTA, with the func SDC, midway between the early and late
arrival of the rising edge. The TT column comes from one further session of the same flat timing
script at TT on the same netlists and extraction, which scripts/integration_tables.py runs outside
make checks. Every lane register is timed inside its lane instance, so the lanes' figures do not
rest on their abstract. The SRAM clock pins load the tree through their typical views, and their
rows are estimates.

=======================================  ================  ================  ================
Sinks                                    SS                TT                FF
=======================================  ================  ================  ================
Top registers (7,318), min to max        414.8 to 462.2    296.6 to 331.7    227.1 to 258.1
Top registers, mean                      434.5             310.3             239.2
Lane registers (4 x 1,123), min to max   414.7 to 477.0    292.9 to 339.7    223.6 to 260.7
Lane registers, mean                     437.5             311.0             239.1
All registers of both levels, mean       435.7             310.6             239.2
All registers of both levels, spread     62.3              46.9              37.1
Frame queue clock pins (estimate)        326.7, 379.9      234.1, 273.1      181.8, 212.5
Lane SRAM clock pins (estimate)          495.3 to 504.7    347.8 to 362.4    264.2 to 280.4
=======================================  ================  ================  ================

The clock check measures the balance between the levels directly. On the mean, the lanes' registers
are clocked 3.0 and 0.7 ps after the top's at SS and TT, and 0.1 ps before them at FF, and the
registers of both levels spread over 62.3 ps at SS, within the 62.5 ps limit of the clock check
(R22; R12 gave 56.2 ps). Sign-off times the top with the lanes' views and the flat timing script
reads both levels whole, and both pass (section 11).

The hand-off clock files (ctb_top_CORNER.clock.tcl, written by the views stage on the top's final
database and extraction of each corner) give the mean arrival at the top's registers counted from
the clock pin. The views stage times the pin behind the SDC's port driver (BUFx2_ASAP7_75t_R) and
takes off the driver's delay to the pin's first loads, so the edge at the pin is the port driver's.
With the driver's delay the mean is the reference of the port budgets (section 5), as the headers of
the hand-off SDC files give it. Both are given in the following table (ps, R22).

==========  ==========================  ==========  ==========  ==========
Clock       Counted from                SS          TT          FF
==========  ==========================  ==========  ==========  ==========
clk_core    The clock pin               418.6       300.0       231.9
clk_core    The port driver's input     434.5       310.3       239.2
hclk        The clock pin               82.4        57.8        43.6
hclk        The port driver's input     93.2        65.2        49.0
==========  ==========================  ==========  ==========  ==========

With a sharp edge at the clk_core pin the mean reads 405.0, 292.3 and 227.1 ps at SS, TT and FF,
that is 13.6, 7.7 and 4.8 ps earlier, because the first tree buffers switch faster (R22's final
databases and extraction, one OpenSTA session a corner, scripts/integration_tables.tcl). A chip that
drives the pin with a sharper edge than the port driver's clocks the registers correspondingly
earlier.

The insertion delay of hclk behind the port driver is given in the following table (ps, R22), from
the same sessions. hclk clocks 90 registers: the AHB bridge's 88 and the two flops of its reset
synchroniser.

=======================================  ================  ================  ================
Sinks                                    SS                TT                FF
=======================================  ================  ================  ================
hclk registers, min to max               91.3 to 95.0      63.5 to 66.8      47.3 to 50.7
hclk registers, mean                     93.2              65.2              49.0
=======================================  ================  ================  ================

2.3 Clock tree paths of the Liberty views
-----------------------------------------

Each clock pin of the top's Liberty views has a min_clock_tree_path and a max_clock_tree_path for
the rising and the falling edge. They give the earliest and the latest arrival at the clock's
registers, counted from the pin as the clock files count (section 2.2) and midway between the early
and the late arrival. A lane's registers count at the arrival at the lane's clock pin plus the lane
view's own clock tree paths, which the lane's views stage writes in the same way. SRAM clock pins,
clock gates and spare flops are not counted. The views stage measures the paths in the session that
writes each view and writes them over the values of OpenSTA's write_timing_model. A chip tool reads
them as the block's insertion delay. OpenSTA, timing a chip netlist that holds only ctb_top with
R12's SS view rewritten in this way, reported 394.86 to 454.52 ps of internal clock latency for
clk_core. R22's SS view gives 398.83 to 463.03 ps for the rising edge of clk_core; the chip-netlist
session was not repeated on it.

The writer's own values do not describe the registers. write_timing_model takes every pin that
clocks a timing check as a clock sink, including the SRAM clock pins and the lanes' clock pins. It
selects the latest sink by its arrival plus the sink's own clock tree path, and then writes only the
arrival at the sink's pin. In R12's views the min_clock_tree_path of clk_core was therefore the
clock pin of a frame queue, which the tree clocks ahead of the registers on purpose (289.2 ps at
SS), and the max_clock_tree_path was the arrival at the clock pin of u_lane0 without the lane's
insertion delay behind it (152.5 ps at SS). The lane's own R12 views gave 219.5 ps (a register) and
299.1 ps (the line buffer's clock pin) at SS.

The rewritten clock tree paths of the rising edge are compared with the register arrivals of section
2.2 (the clock check at SS and FF, the further flat session at TT) in the following table (ps, R22).
The views are those of R22's hand-off, written by the views stage (make eco-views) from the ECO'd
top's final database and extraction, one session a corner. The clock check counts from the input of
the port driver and the views from the pin's first loads, so the driver's delay to those loads
stands between them. The last column is the view plus that delay less the clock check, from the
unrounded figures.

==========  ======  ==================  ===========  ==================  ================
Clock       Corner  Clock check,        Port driver  Views, min to max   Difference,
                    registers           to loads     clock tree path     earliest, latest
==========  ======  ==================  ===========  ==================  ================
clk_core    SS      414.7 to 477.0      16.0         398.8 to 463.0      +0.1, +2.0
clk_core    TT      292.9 to 339.7      10.4         281.3 to 327.0      -1.2, -2.4
clk_core    FF      223.6 to 260.7      7.3          213.3 to 250.8      -3.0, -2.6
hclk        SS      91.3 to 95.0        10.8         80.5 to 84.2        0.0, 0.0
hclk        TT      63.5 to 66.8        7.4          56.1 to 59.5        0.0, 0.0
hclk        FF      47.3 to 50.7        5.4          42.0 to 45.3        0.0, 0.0
==========  ======  ==================  ===========  ==================  ================

At every corner the earliest register of clk_core is a lane register
(u_lane2/u_output_fifo.entries[67]), and so is the latest (u_lane3/u_line_buffer.read_pending). Both
figures rest on the lane view's clock tree paths and are estimates. These paths are measured behind
the lane's own port driver, whose edge at the lane pin differs from that of the top's clock buffer:
the views place the earliest register 0.1 ps late at SS and 1.2 and 3.0 ps early at TT and FF, and
the latest 2.0 ps late at SS and 2.4 and 2.6 ps early at TT and FF. At SS the lane view gives 233.1
to 289.3 ps (R22; R12's gave 248.6 to 289.2 ps). The top's tree balances to the lanes' clock files,
not to these paths (flow baseline, section 5.2), and the top timed on R12's final database with
R12's lane views or the rewritten ones gave the same setup and hold slack and the same mean clock
arrival at SS and FF (R12).

3. Resets
=========

Each clock domain has its own reset port, asynchronous and active low. Each port is synchronised in
ctb_reset_sync by two flops to a synchronous reset of its domain, and no flop of the block has an
asynchronous reset. The clock must run while its reset is low. A low level of at least 4 cycles of
the domain's clock always resets the domain, and a shorter one resets it fully or not at all. What
each reset does at the ports when it is applied alone is given in the following table, from the
interface description (Perovskite-CTB interface, section 4).

==========  ========  ============  ==========================================  ==========================================
Port        Domain    Enter, leave  During the reset                            After the reset
==========  ========  ============  ==========================================  ==========================================
rst_core_n  clk_core  At most 4     sen0_ready, sen1_ready and mac_tvalid are   Registers at their reset values, counters
                      clk_core      0, the other mac_* outputs are not          0, CTRL.ENABLE and each snapshot's ENABLE
                      cycles after  defined. A frame on mac_* is cut without    0, so no image opens until software sets
                      the port      mac_tlast, and queued frames are lost. AHB  COMMIT. sequence_num restarts at 0, and
                      falls or      accesses end with ERROR from at most 4      stream 0 goes first on mac_*
                      rises         hclk cycles after the port falls until at
                                    most 5 after it rises, and so can the
                                    access pipelined directly behind the last
                                    of them. hclk keeps running
hresetn     hclk      At most 4     ahb_readyout is 1 and ahb_resp 0, so an     Registers keep their values. The system
                      hclk cycles   address phase taken then ends with OKAY     must not select the block in the 4 hclk
                      after the     and has no effect. An access in flight is   cycles after the port rises. The first
                      port falls    applied whole or not at all, and never      access waits for any access that the reset
                      or rises      hangs the bus. sen*_ and mac_* traffic      cut on the core side
                                    goes on
==========  ========  ============  ==========================================  ==========================================

With test_mode at 1, each reset port drives its domain's reset directly, past the synchroniser, so
the tester controls both resets during capture. The MAC must drop a frame that ends without
mac_tlast, or be reset together with the block. The testbench runs core_reset and hclk_reset
(specification, section 11.1) apply each reset alone in mid-traffic with an AHB access in flight.
core_reset presents an access in the first cycle after the reset ends. hclk_reset presents writes at
the first and the second rising hclk edge after hresetn rises: the first ends with OKAY at the next
edge and has no effect, and the second is held, served with wait states and applied. It also holds
hresetn low for 30 hclk cycles, once for each of edges 5 to 16 after the fall, presents a write at
that edge, and checks ahb_readyout 1 and ahb_resp 0 in every cycle of the reset, the write's end
with OKAY at the next edge, and that the write has no effect. In R22 both runs passed in sign-off's
bench on release 1.3's patched RTL (16 of 16 items) and in its gate-level runs on the synthesized
netlist of that RTL and on the ECO'd final netlist (24 of 24 items).

4. Pin map
==========

The signal pins stand on the die's edges by interface, so that data flows from west to east. They
are listed by edge and layer in the following table (R08). R12 placed them the same way: each of the
317 pins of R12's hand-off LEF has the first shape of R08's. Positions are pin centres in um along
the edge, from the die's lower-left corner: y on the west and east edges, x on the south edge. A pin
on M4 is 0.084 um deep and 0.024 um wide, a pin on M5 0.024 um wide and 0.084 um deep, and
neighbouring pins stand at least 0.096 um apart (two tracks).

======  =====  =====================================================  ====  =================
Edge    Layer  Ports                                                  Pins  Position (um)
======  =====  =====================================================  ====  =================
West    M4     sen1_* (data, keep, valid, ready, frame_start,         42    21.996 to 26.892
               frame_end, line_end, crc_error)
West    M4     sen0_*, as sen1_*                                      42    34.380 to 42.924
East    M4     mac_tkeep[7:0]                                         8     4.428 to 5.100
East    M4     mac_tvalid, mac_tready, mac_tlast, mac_tdata[63:0]     67    47.532 to 53.868
South   M5     scan_in[15:8]                                          8     2.028 to 2.700
South   M5     scan_in[1:0], scan_en, test_mode                       4     4.524 to 4.812
South   M5     scan_out[1:0]                                          2     21.516 to 21.900
South   M5     scan_out[3:2]                                          2     66.444 to 66.828
South   M5     ptp_time_ns[31:0]                                      32    73.548 to 76.524
South   M5     scan_out[15:8]                                         8     78.828 to 79.500
South   M5     scan_in[3:2]                                           2     83.628 to 83.820
South   M5     scan_in[5:4]                                           2     88.620 to 88.812
South   M5     scan_out[5:4]                                          2     105.612 to 105.996
South   M5     rst_core_n, clk_core                                   2     117.420, 117.516
South   M5     ahb_trans[0]                                           1     127.692
South   M5     scan_out[7:6]                                          2     150.540 to 150.924
South   M5     ahb_wdata[31:0], hclk, hresetn, scan_in[7:6]           36    162.732 to 168.396
South   M5     ahb_sel, ahb_addr, ahb_trans[1], ahb_write, ahb_size,  21    169.836 to 172.140
               ahb_ready, ahb_readyout, ahb_resp
South   M5     ahb_rdata[31:0]                                        32    173.388 to 180.108
======  =====  =====================================================  ====  =================

Within a group the bits stand in the order that the pin placer chose, not in bit order. The LEF
abstract gives every pin's shape. mac_tkeep is constant (all ones), and ahb_trans[0] is not read,
so both stand apart from their interfaces.

The supply pins are straps on M8 across the core's width, as the following table shows (R08).

=====  =====  =======  ============  ================  ===================================
Net    Layer  Straps   Width (um)    x (um)            y of the lowest strap (um), pitch
=====  =====  =======  ============  ================  ===================================
VDD    M8     11       1.6           2.16 to 252.99    8.52 to 10.12, every 21.6 um
VSS    M8     11       1.6           2.16 to 252.99    6.76 to 8.36, every 21.6 um
=====  =====  =======  ============  ================  ===================================

The block uses M1 to M8. The chip connects its grid to the M8 straps from above and routes no signal
over the block. The LEF's obstructions are the layout's own shapes on M1 to M8 and the implant
layers, not a cover of the whole area.

5. Port budgets
===============

The budget of a port is the delay outside the block, counted from the clock edge as it arrives, on
the mean, at the top's own registers (section 2.2). Lanes, SRAMs and clock gates are left out of
that mean. The budgets by interface and mode are given in the following table, as maximum and
minimum in ps. They are read back from R22's hand-off SDC files, whose port delays are each budget
moved by the reference register's arrival given in the file's header, and are those of R08. In the
shift mode both reset ports are held at 1 by case analysis (section 8).

===================  ===========================================  ========  ==========  ==========  ==========
Interface            Ports                                        Clock     func input  func        shift,
                                                                                        output      each way
===================  ===========================================  ========  ==========  ==========  ==========
Sensor 0 and 1       sen{s}_valid, _data, _keep, _frame_start,    clk_core  550, 0      550, 0      3,000, 0
                     _frame_end, _line_end, _crc_error in,
                     sen{s}_ready out
gPTP time            ptp_time_ns in                               clk_core  500, 0      \-          3,000, 0
MAC                  mac_tready in, mac_tvalid, _tdata, _tkeep,   clk_core  600, 0      600, 0      3,000, 0
                     _tlast out
AHB-Lite             ahb_sel, _addr, _trans, _write, _size,       hclk      2,000, 0    2,000, 0    3,000, 0
                     _wdata, _ready in, ahb_readyout, _resp,
                     _rdata out
Scan chains 0 to 14  scan_in[14:0], scan_out[14:0]                clk_core  600, 0      600, 0      3,000, 0
Scan chain 15        scan_in[15], scan_out[15]                    hclk      600, 0      600, 0      3,000, 0
Mode                 scan_en, test_mode                           \-        held at 0   \-          held at 1
Resets               rst_core_n, hresetn                          \-        max delay   \-          held at 1
                                                                            1,250
===================  ===========================================  ========  ==========  ==========  ==========

The budgets assume a BUFx2_ASAP7_75t_R driving each input and a 10 fF load on each output. Every
output depends only on registers of its clock's domain, never on an input in the same cycle, and
flat timing finds no path from an input port to an output port (R12). In the shift mode the sensor,
gPTP, MAC and scan chain 0 to 14 ports count on clk_core, and the AHB-Lite and scan chain 15 ports
on hclk.

Counted from the clock pin, a budget moves by the mean register arrival of section 2.2. At SS, for
example, a sensor input must arrive at its pin within 550 ps after the top's registers see the
clk_core edge, and hold until they see it. They see it 418.6 ps after the edge at the clk_core pin
as the port driver gives it, or 434.5 ps after the edge at the input of the SDC's port driver (R22).
The hand-off Liberty views time every port from the clock pin with the block's insertion delay
inside their arcs, so the chip balances its tree to the block's clock pins as for any hard macro.
mac_* can carry 64 bits in every clk_core cycle, 51.2 Gb/s, about twice the 25GBASE-T1 line rate,
and the MAC paces the block with mac_tready.

The delivered SDC picks the reference register when it is read, through the sign-off command's SDC
procedures (/opt/signoff/sdc.tcl). The register differs by corner and session (three registers in
R08's sign-off sessions, and a different clk_core register in each of R12's and R22's six hand-off
SDC files), and the chip's tools do not have that file. The stand-alone SDC of section 9 is meant
for the chip.

6. Scan
=======

The block is full scan with muxed-D flops (the kit's SDFH), in 16 chains. No chain mixes clocks, so
there are no lockup latches. The chains, their lengths and their pins are given in the following
table (R08). The kit's scan flop has only an inverted output, so a chain of odd length inverts its
data from scan_in to scan_out.

=====  ========================  =====  ========  ==========  ===========  ============
Chain  Logic                     Flops  Clock     scan_out    scan_in x    scan_out x
                                                  inverted    (um)         (um)
=====  ========================  =====  ========  ==========  ===========  ============
0      u_lane0, its chain 0      562    clk_core  no          4.716        21.900
1      u_lane0, its chain 1      561    clk_core  yes         4.524        21.516
2      u_lane1, its chain 0      562    clk_core  no          83.628       66.444
3      u_lane1, its chain 1      561    clk_core  yes         83.820       66.828
4      u_lane2, its chain 0      562    clk_core  no          88.812       105.996
5      u_lane2, its chain 1      561    clk_core  yes         88.620       105.612
6      u_lane3, its chain 0      562    clk_core  no          167.724      150.540
7      u_lane3, its chain 1      561    clk_core  yes         167.916      150.924
8      ctb_top                   1,047  clk_core  yes         2.604        79.116
9      ctb_top                   1,046  clk_core  no          2.700        79.212
10     ctb_top                   1,047  clk_core  yes         2.028        79.500
11     ctb_top                   1,046  clk_core  no          2.124        79.020
12     ctb_top                   1,046  clk_core  no          2.220        79.404
13     ctb_top                   1,046  clk_core  no          2.316        78.924
14     ctb_top                   1,040  clk_core  no          2.412        78.828
15     ctb_top, AHB bridge       90     hclk      no          2.508        79.308
=====  ========================  =====  ========  ==========  ===========  ============

The chains hold 11,900 flops in all. Shift runs with scan_en and test_mode at 1 and both clocks at
100 MHz. Every clock gate has its test enable tied to scan_en, so all gates are open during shift.
No chain ends on the first stage of a synchroniser. A shift simulation of the final netlists passed
a pattern through all 16 chains with no mismatch, and shift timing has +498.5 ps of setup at SS and
+4.4 ps of hold at FF (R08). R12's scan shift check found the same chain lengths and inversions and
no mismatch, and R12's sign-off gave shift timing +1,029.0 ps of setup at SS and +5.6 ps of hold at
FF. The SRAMs are not in the chains, the block has no memory test, and the
project generates no test patterns.

7. Power and IR drop
====================

7.1 Power
---------

The power of the block on VDD at TT (0.70 V, 25 C) is given in the following table (mW, R12, the
top's sign-off run). It comes from the top testbench's run +test=workload, in which both sensors
send back-to-back full-width lines with the MAC ready, 1.984 pixels per cycle per sensor, for 24,500
clk_core cycles (30,625 ns) at 800 MHz. The activity comes from a simulation without cell delays, so
glitch power is left out. Each lane counts with the 11.15 mW of the lane's own sign-off run.

=======================================  =========  ==========  ==========
Part                                     Instances  Each        Total
=======================================  =========  ==========  ==========
ctb_top standard cells                   1          7.69        7.69
Frame queue, typical Liberty power       2          2.29        4.57
Frame queue, the requirement's figure    2          2.50        5.00
ctb_lane standard cells                  4          1.72        6.88
ctb_lane SRAMs, typical Liberty power    4          9.43        37.71
and the requirement's figures
Block, on VDD                                                   61.86
=======================================  =========  ==========  ==========

The frame queues' split follows from the requirement's 2.50 mW each, and the lane's from its
sign-off run, whose SRAMs total 9.43 mW as in R08 (line buffer 2.29 and 1.20 mW, context table 4.43
and 1.50 mW). The block draws 88.4 mA from VDD at 0.70 V, returned on VSS. Sign-off counts each SRAM
with its typical Liberty power and the requirement's figure added, so the SRAMs' 47.3 mW, and the
total, are estimates. Of the top's own 12.27 mW (its cells and the frame queues' Liberty power),
3.57 mW is in the clock network and 0.27 mW is leakage (R12). R08 gave 62.04 mW for the block.

7.2 IR drop
-----------

The requirement allows 2% of static IR drop per rail. The block spends all of it: 0.6% inside each
lane, from the lane's M6 pins to its rails, and 1.4% at the top, from the M8 pins to the rails and
to the lanes' M6 pins (specification, section 9.6). No share is kept for the chip's grid, whose drop
down to the M8 pins comes on top of the block's. The measured drops are given in the following table
(R12, the sign-off runs of both levels), static, at TT with the power of section 7.1 and ideal
supplies at the pins.

===============  ========  ===============  ===============  ===============
Level            Budget    VDD              VSS              Unused, worse
                                                             rail
===============  ========  ===============  ===============  ===============
ctb_lane         0.6%      0.468%, 3.28 mV  0.468%, 3.28 mV  0.13%
ctb_top          1.4%      0.370%, 2.59 mV  0.426%, 2.98 mV  0.97%
Sum per rail     2.0%      0.838%           0.894%           1.11%
===============  ========  ===============  ===============  ===============

The drops rest on the SRAMs' estimated power, and are estimates too. At these figures 1.11% of each
rail's 2% is unused (R12). R08 gave the same drops within 0.01 mV.

8. Timing exceptions
====================

The block's SDC holds 15 timing exceptions, eight in func and seven in shift. Three are case
analysis, which sets the mode. The others bound the paths between clk_core and hclk, and in func the
paths from the two reset ports, to 1.25 ns with -ignore_clock_latency, and remove their hold checks.
Each names its endpoints, so the chip needs no exception of its own inside the block. The counts
below are summed over the exceptions, as the sign-off run reports them, and were counted by
scripts/exception_report.tcl (make checks) on R12's final top database at SS. R12 gave the counts
of the table below.

The exceptions are listed in the following table.

=====  ============================================================  =========  =========================
Mode   Exception, clocks or ports covered                            Endpoints  Reason
=====  ============================================================  =========  =========================
func   set_case_analysis 0 on scan_en and test_mode                  0          Functional mode
func   set_max_delay 1250 and set_false_path -hold, clk_core to the  34 each    Crossing: 2 synchroniser
       bridge's synchroniser and u_ahb_bridge.ahb_rdata                         first stages, 32 bits of
                                                                                handshake data
func   set_max_delay 1250 and set_false_path -hold, hclk to the      44 each    Crossing: 1 synchroniser
       register file's synchroniser and u_regs.access_*                         first stage, 43 bits of
                                                                                handshake data
func   set_max_delay 1250 and set_false_path -hold, rst_core_n and   2 each     Asynchronous reset into
       hresetn to their reset synchronisers' inputs                             its ctb_reset_sync
shift  set_case_analysis 1 on scan_en, test_mode, rst_core_n and     0          Shift mode; the tester
       hresetn                                                                  holds both resets inactive
shift  The four crossing exceptions of func                          34, 44     As func
=====  ============================================================  =========  =========================

That is 316 excepted endpoints, each a synchroniser's first stage, a reset synchroniser's input or
handshake data. Before the narrowing (run R08) the exceptions named clocks and ports only: 16
exceptions and 2,434 endpoints, of which 1,057 were reached in shift mode from the reset ports
through the reset synchronisers' test bypass.

The handshake data registers capture data that the four-phase transfer holds stable. The crossing
proof (formal/ctb_crossing.sby, make checks) shows, for the RTL of the AHB bridge and the register
file on two free-running clocks with either reset applied alone at any time, that the captured data
does not change between the capturing clock's edge before capture and its edge after. The same
assertions (tb/ctb_crossing_checks.sv, bound into the RTL by formal/crossing_bench.py) pass in all
twelve runs of the top bench. Three damaged copies of the RTL each fail the proof, and two of them
also fail the bench. The proof shows data stability only; that an acknowledge belongs to the current
request is not proven.

The proof holds only while every hclk period contains more than three rising clk_core edges, that
is with hclk below one third of the clk_core frequency (below 266 MHz at 800 MHz; the block runs
hclk at 200 MHz). With two edges it fails: an acknowledge of a transfer cut short by an hclk reset
reaches the bridge after the next request has risen, and the bridge completes that read at the edge
at which the register file changes its read data. The chip must keep hclk below one third of
clk_core.

9. Stand-alone hand-off SDC
===========================

The hand-off holds one SDC file for each mode and corner (ctb_top.MODE.CORNER.sdc, six files),
written by flow/handoff_sdc.tcl from the project's constraints on the routed top with that corner's
extraction. They need no script of the project's: clocks, uncertainty, derates, case analysis,
drivers and loads are as in the project's SDC, the port budgets are plain numbers, and the header of
each file gives the reference they count from, the mean clock arrival of the registers at that
corner and the register nearest to it. Every exception carries its reason as a comment. One file a
corner is needed because the budgets count from a clock arrival that differs by corner.

scripts/handoff_sdc_check.tcl reads each file into OpenSTA with the cell Liberty of its corner, the
SRAM and lane views, the top netlist and the top SPEF, and nothing else. It compares the worst setup
and hold slack of each path group and port with the project's SDC (tolerance 0.01 ps), and the worst
path with the final stage's own timing report. make views-handoff runs it. On R12's files it found
the largest difference to be 0.001 ps over 3,852 figures; on R22's (the ECO'd top, make eco-views)
0.008 ps, and on its files of release 1.1's top 0.007 ps.

10. Macros and models
=====================

The block holds the macros in the following table. The kit gives the SRAMs a LEF abstract and one
Liberty view at TT (0.70 V, 25 C), and no layout.

==================  =========  ========  ================  ========================================
Macro               Instances  Level     Size (um)         Views and model
==================  =========  ========  ================  ========================================
fakeram7_2048x39    4          ctb_lane  20.33 x 166.6     Kit LEF. Kit's typical Liberty, read at
                                                           every corner. No layout, so an empty
                                                           cell of its name stands in the GDS.
                                                           Simulation model of the project's own
fakeregfile_128x64  4          ctb_lane  8.36 x 33.6       As fakeram7_2048x39
fakeram7_256x256    2          ctb_top   33.25 x 84.0      As fakeram7_2048x39
ctb_lane            4          ctb_top   42.024 x 174.15   LEF abstract and Liberty views at SS, TT
                                                           and FF written from the routed lane,
                                                           one corner a session. Its GDS is merged
                                                           into the top's
==================  =========  ========  ================  ========================================

Real memories with the same abstract must be merged into the GDS in place of the empty SRAM cells.
The project's simulation models replace the stored word on a write, return read data one cycle
after the read and drive X otherwise, since the kit's models OR written data into the stored word
and model the context table's two ports as one.

The following figures are estimates. Every timing figure through an SRAM pin at SS or FF rests on
the typical view, derated by 10%. Every power and IR drop figure counts the SRAMs' estimated power.
The top's sign-off timing reads the lanes through their Liberty views, so it leaves out the paths
inside them, which the flat timing script covers. At the top, sign-off's LVS traces each lane to its
pins only. The IR drop of each level is taken alone, with ideal supplies at that level's own pins.

11. Analyses run on the views
=============================

The analyses run on R08's, R12's and R22's databases and views are given in the following table.
Each result names its run; R22's are those of release 1.3's ECO'd top (sign-off configuration
ctb_top_eco) and its lanes.

==========================  ===================================================  ================================
Analysis                    Views and conditions                                 Result
==========================  ===================================================  ================================
Sign-off, ctb_lane          Routed lane, its SDC, SRAMs by their typical view    SIGNOFF PASS, 27 checks (R22)
Sign-off, ctb_top_eco       ECO'd top, lanes by LEF, Liberty and GDS, frame      SIGNOFF PASS, 30 checks (R22)
                            queues by their typical view, [frozen] against
                            release 1.1's top
Timing, sign-off            func and shift at SS, TT and FF, fresh extraction    Setup +59.5 ps (func, SS), hold
                            of the top, lanes by their views                     +5.0 ps (FF), estimates (R22)
Flat timing                 Both final netlists and extractions in OpenSTA,      Setup +57.9 ps (SS), hold +5.0
                            every lane by its instance, func and shift at SS     ps (FF), no input to output path
                            and FF                                               (R22)
Clock insertion delay       Final netlists and extractions, flat, SS and FF in   Section 2.2, skew 62.3 ps at SS
                            the clock check, TT in one further session (section  within 62.5 ps (R22)
                            2.2)
Hand-off SDC                Each of the six files against the project's SDC      Largest difference 0.008 ps over
                            (section 9)                                          3,852 figures (R22)
Power, static IR drop       TT, workload activity without cell delays, ideal     Section 7 (R12)
                            supplies at the pins
DRC                         Kit deck on the GDS, SRAMs as their LEF pins, 125    Pass at both levels (R22)
                            of the top's 624 windows and 36 of the lane's 90
                            (R08 and R12), markers in the rules that stock
                            blocks break not judged
LVS                         Metal and vias traced to the cells' pins (the kit    Pass at both levels (R22)
                            has no LVS deck), lanes traced to their pins at the
                            top
Gate-level simulation       12 testbench runs on the synthesized and the final   Pass at both levels, 24 items
                            netlists, without delays, from three random starts   each (R22)
                            and from all ones
Scan shift                  Final netlists, all 16 chains                        0 mismatches (R22)
Reset, four-state           RTL elaborated by Yosys in Icarus, both resets       0 unknown control outputs (R22)
Hand-off LEF and Liberty    Read in OpenROAD, pins against the netlist           315 signal pins and VDD, VSS in
                                                                                 each, as the netlist (R08)
==========================  ===================================================  ================================

The following were not run. No timing analysis has read the hand-off Liberty views of ctb_top, so
the views have not been compared with flat timing. Flat timing slack was not taken at TT, where the
session of section 2.2 read clock arrivals only. The reset four-state check, which up to R12 ran on
the RTL only, runs on both final netlists too since release 1.1 (R22: 0 of 81 and 0 of 1,358
registers without reset). There was no simulation with annotated delays, no crosstalk or noise
analysis and no dynamic IR drop. Electromigration and antennas were not checked, since the kit has
no current limits and no antenna rules. The DRC deck did not run on every window, no device was
extracted for LVS, and no power figure was taken at SS or FF.

12. Hand-off files
==================

make eco-views writes the files in the following table for release 1.3's ECO'd top into
build/handoff_eco (its views and SDC logs into build/eco/top/build), and make views-handoff writes
the same files for release 1.1's top into build/handoff. In R22 they were written from R22's final
databases, extraction and views, and none is committed. The SHA-256 of each file, first 12 digits,
is that of R22's build folder (scripts/integration_tables.py).

==================================  ==============================================  =====  ==============
File                                Content                                         Run    SHA-256, first
                                                                                           12 digits
==================================  ==============================================  =====  ==============
ctb_top.gds                         Layout of ctb_top with the four lanes merged,   R22    e0862c56a075
                                    SRAMs as empty cells
ctb_top.lef                         Abstract of ctb_top: outline, pins,             R22    9f098e75eedf
                                    obstructions
ctb_top_SS.lib                      Timing view at SS, written without port         R22    34c0f30cb488
                                    drivers, one corner a session
ctb_top_TT.lib                      Timing view at TT, as above                     R22    af3346cf07ee
ctb_top_FF.lib                      Timing view at FF, as above                     R22    c056222c9070
ctb_top_SS.clock.tcl                Mean register clock arrival at SS, sharp edge   R22    28c712af837e
                                    at the clock pins (section 2.2)
ctb_top_TT.clock.tcl                The same, TT                                    R22    9e546c131b0d
ctb_top_FF.clock.tcl                The same, FF                                    R22    b9fb80231138
ctb_top.v                           Final netlist of ctb_top, with scan, lanes and  R22    a7b6a7598ec4
                                    SRAMs as instances
ctb_lane.v                          Final netlist of ctb_lane, with scan            R22    fdf8e5c2384a
ctb_top.SS.spef                     Extraction of the routed top, SS                R22    edd4d751ccc0
ctb_top.TT.spef                     The same, TT                                    R22    77bbe607aefe
ctb_top.FF.spef                     The same, FF                                    R22    b17e2d8994dc
ctb_lane.SS.spef                    Extraction of the routed lane, SS               R22    eff93f21c969
ctb_lane.TT.spef                    The same, TT                                    R22    eff93f21c969
ctb_lane.FF.spef                    The same, FF                                    R22    eff93f21c969
ctb_top.func.SS.sdc                 Stand-alone constraints, func mode, SS          R22    b286088ba959
                                    (section 9)
ctb_top.func.TT.sdc                 The same, TT                                    R22    5303ef9aadc1
ctb_top.func.FF.sdc                 The same, FF                                    R22    4e1e81af3e8d
ctb_top.shift.SS.sdc                Stand-alone constraints, shift mode, SS         R22    e682f894dc13
ctb_top.shift.TT.sdc                The same, TT                                    R22    2ab151d644e3
ctb_top.shift.FF.sdc                The same, FF                                    R22    87ca440db45a
views_SS.log                        Log of the views session at SS                  R22    532dcfc09656
views_TT.log                        The same, TT                                    R22    6ec8f6bad998
views_FF.log                        The same, FF                                    R22    c6a0b3c624b7
sdc_func.SS.log                     Log of writing and checking                     R22    c9c7829b6407
                                    ctb_top.func.SS.sdc
sdc_func.TT.log                     The same, ctb_top.func.TT.sdc                   R22    c7569ac68c5a
sdc_func.FF.log                     The same, ctb_top.func.FF.sdc                   R22    3cfc35878599
sdc_shift.SS.log                    The same, ctb_top.shift.SS.sdc                  R22    a4a418982b1f
sdc_shift.TT.log                    The same, ctb_top.shift.TT.sdc                  R22    3461b34891f9
sdc_shift.FF.log                    The same, ctb_top.shift.FF.sdc                  R22    b589f6b4b7fe
==================================  ==============================================  =====  ==============

The kit has one set of extraction rules, so the three SPEF files of a level hold the same
extraction. In R22 the three of each level differ at most in the time of their DATE line: the
top's three digests differ, and the lane's three files were written in the same second and are the
same file. For flat timing, the chip reads both netlists and links ctb_top, and reads the lane's
SPEF at each lane instance (u_lane0 to u_lane3). The hand-off holds no LEF, Liberty or GDS of
ctb_lane of its own, since the lanes are part of ctb_top's views. The Liberty views list VDD and VSS
as plain input pins without capacitance.
