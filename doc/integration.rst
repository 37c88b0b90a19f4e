.. ---------------------------------------------------------------------------
.. integration.rst : clocks, resets, test, pins, supply and hand-off views
.. ---------------------------------------------------------------------------

==================================
Perovskite-CTB integration notes
==================================

ctb_top is delivered as one hard block for the chip, with its four ctb_lane blocks and ten SRAM
macros placed inside. Its ports, registers and transfer rules are given in the interface description
(Perovskite-CTB interface), and its function, floorplan and clocking in the block specification
(Perovskite-CTB camera transmit bridge). These notes give what the chip needs around the block.

1. Clocks and constraints by mode
=================================

The block has two clocks, asynchronous to each other, with no divided or generated clock inside. The
constraints of each mode are given in the following table. Setup is checked at SS (0.63 V, 100 C)
and hold at SS and FF, with 5% on-chip variation on cells and nets.

==========  ========  =============  ===================  =============  ===================
Clock       Port      func period    func uncertainty     shift period   shift uncertainty
                                     (setup, hold)                       (setup, hold)
==========  ========  =============  ===================  =============  ===================
clk_core    clk_core  1.25 ns        35 ps, 8 ps          10 ns          35 ps, 8 ps
hclk        hclk      5.0 ns         150 ps, 8 ps         10 ns          150 ps, 8 ps
==========  ========  =============  ===================  =============  ===================

In func mode scan_en and test_mode are held at 0, and the port budgets of the interface description
(section 1) apply. In shift mode scan_en and test_mode are held at 1, and every port has 3.0 ns each
way. Both modes time clk_core and hclk as asynchronous. Every crossing between them, and every path
from an asynchronous input (rst_core_n, hresetn) to its synchroniser, is bounded by set_max_delay
1.25 ns with -ignore_clock_latency, and has set_false_path -hold. No other timing exception is
needed at the block's ports.

The block's constraints are written in ps and fF, one SDC for each mode (constraints/ctb_top.func.sdc
and constraints/ctb_top.shift.sdc, and the same pair for ctb_lane). The port budgets count from the
mean arrival of the clock at the block's registers, so the clock insertion delay inside the block is
part of the Liberty view's arcs. The chip times the block by that view and needs no other constraint
inside it.

mac_* can carry 64 bits in every clk_core cycle, 51.2 Gb/s, about twice the 25GBASE-T1 line rate.
The MAC paces the block with mac_tready. The latency bound of the specification (section 8) is
stated with mac_tready high.

2. Resets
=========

Each clock domain has its own reset, as the following table shows. Both resets are asynchronous and
active low at the ports, and each is synchronised in ctb_reset_sync to a synchronous reset of its
domain. No flop of the block has an asynchronous reset.

============  ========  ==================================================================
Port          Domain    Clears
============  ========  ==================================================================
rst_core_n    clk_core  Unpackers, lanes, frame builders, arbiter, counters, register file
hresetn       hclk      The AHB bridge only
============  ========  ==================================================================

The clock must run while its reset is low, because the synchronisers and the resets they drive are
synchronous. Either reset may be applied alone at any time. The timing of each reset and the
state of every port during and after it are given in the interface description (section 4). The chip
must take care of three consequences:

- After hresetn rises, the AHB system must not select the block for 4 hclk cycles.
- A clk_core reset cuts a frame on mac_* short, without mac_tlast. The MAC must drop such a frame,
  or be reset together with the block.
- The clk_core reset clears CTRL.ENABLE and the snapshot's ENABLE, so software must configure and
  enable each stream again, ending with a CTRL write that sets COMMIT.

3. Scan
=======

The block is full scan with muxed-D flops (the kit's SDFH), in 16 chains. No chain mixes clocks, so
there are no lockup latches. The chains are assigned to the scan ports as the following table shows.

=================  ===========================  ========
scan_in, scan_out  Logic                        Clock
=================  ===========================  ========
0 and 1            Lane 0 (its chains 0 and 1)  clk_core
2 and 3            Lane 1                       clk_core
4 and 5            Lane 2                       clk_core
6 and 7            Lane 3                       clk_core
8 to 14            ctb_top, clk_core logic      clk_core
15                 ctb_top, hclk logic          hclk
=================  ===========================  ========

Shift runs at 100 MHz on both clocks, with scan_en and test_mode at 1. Every clock gate has its test
enable tied to scan_en, so all gates are open during shift. The kit's scan flop has only an inverted
output, so data inverts at every flop of a chain. No chain ends on the first stage of a
synchroniser. With test_mode at 1, each reset port drives its domain's reset directly, past the
synchroniser, so the tester controls both resets during capture. Only the func and shift modes are
timed, so capture at the functional clock is not timed as a mode of its own. The SRAMs are not in
the chains, and the block has no memory test.

The chain lengths and orders come from the scan stitching of the layout runs, and are written with
the netlists. The project generates no test patterns.

4. Pin edges
============

The ports stand on the core's edges by interface, as the following table shows, so that the data
flows from west to east through the block. Sensor inputs are on the west edge and the MAC on the east
edge. The AHB-Lite bus, the time and the test ports are on the south edge. The pin layers and exact
positions are written by the floorplan script and given in the LEF.

=====================================  ======  ===================================  ====
Ports                                  Edge    Place                                Pins
=====================================  ======  ===================================  ====
sen0_*, sen1_*                         West    Lower half, sensor 0 above sensor 1  84
mac_*                                  East    Lower part                           75
ptp_time_ns                            South   West part                            32
hclk, hresetn, ahb_*                   South   Middle                               88
clk_core, rst_core_n                   South   Centre                               2
scan_en, test_mode, scan_in, scan_out  South   Spread along the edge                34
=====================================  ======  ===================================  ====

5. Supply and power grid
========================

The block has one supply, VDD, with VSS, and no power domains, power switches or level shifters. Its
supply pins are on M8. The block's grid uses M1 rails, M5 and M6 straps, and M7 and M8 straps over
the whole block. Signals are routed on M2 to M7, and M1 only inside the cells. The chip connects its
grid to the M8 pins from above and routes no signal over the block.

The block's static IR drop is at most 2% per rail, counted from its M8 pins: 0.6% inside each lane
and 1.4% in the top's grid (specification, section 9.6). The drop of the chip's grid down to those
pins comes on top, and is the chip's budget. The limit is checked with 1.2 mW per line buffer,
1.5 mW per context table and 2.5 mW per frame queue, and the logic's power from the workload run.

6. Hand-off views
=================

The views are listed in the following table. The Makefile builds them from a clean checkout into
the build folder. None is committed.

=========  ===================================================  ==========================================
View       Content                                              Notes
=========  ===================================================  ==========================================
GDS        ctb_top with the four lane blocks merged             The kit has no layout for its SRAM macros.
                                                                They stand as empty cells of their names,
                                                                and real memories with the same abstract
                                                                must be merged in
LEF        Abstract of ctb_top: outline, pins, obstructions     Obstructions cover the block's area
Liberty    Timing model of ctb_top at SS, TT and FF             Each corner written in a session of its
                                                                own, from an SDC without set_driving_cell
Netlist    Final netlists of ctb_top and ctb_lane, with scan
SPEF       Parasitics of each level at each corner              Extracted from the routed layouts
SDC        Constraints of each level in func and shift mode
=========  ===================================================  ==========================================

The kit's SRAM macros come with a LEF abstract and one Liberty view at TT (0.7 V, 25 C). Every
timing figure through an SRAM pin at SS or FF therefore rests on that typical view, derated by 10%,
and is an estimate. So is every power and IR drop figure that counts the SRAMs' powers.

7. Measured figures
===================

The figures below were measured on run R08, which built both levels from the RTL frozen at commit
a900867 and signed both off (Perovskite-CTB runs). Figures through an SRAM pin rest on the SRAMs'
typical view and are estimates, as section 6 explains.

=============================================  ==================================================
Figure                                         Value
=============================================  ==================================================
Die, core                                      255.2 by 232.2 um, core 250.9 by 228.1 um
Lane block                                     42 by 174 um, placed four times
Cells after synthesis                          27,123 at the top and 7,289 in each lane
Utilization, flat                              52.2%, lane box 67.0%
Scan chains                                    8 in the lanes of 561 or 562 flops, 6 at the top
                                               of 1,040 to 1,047 flops on clk_core, 1 of 90 on
                                               hclk
Setup slack at SS, func                        +65.5 ps at the top, +89.5 ps in the lane
Hold slack at FF                               +4.4 ps at the top, +7.7 ps in the lane
Port register skew, clk_core at SS             44.0 ps
Clock arrival at the registers, flat           clk_core 310.0 to 381.5 ps at SS, 161.9 to 202.4 ps
                                               at FF; hclk 73.3 to 73.7 ps at SS
Power, workload at TT                          62.0 mW, of which 54.2 mW in the lane blocks
                                               and frame queues (lanes as their own run gives
                                               them, each queue at 2.5 mW)
Static IR drop                                 0.425% at the top, 0.468% in the lane
SLVT share                                     2.3% of all cells
DRC and LVS                                    Pass on the final GDS
=============================================  ==================================================

The wire capacitance estimates of the flow do not yet meet the correlation target of the
requirements, and the flat clock skew (107.9 ps at SS, the frame queues clocked early for the hold
of their inputs) exceeds the block's own target of 5% of the period. Neither limits the block's
timing, which is signed off on extracted parasitics.
