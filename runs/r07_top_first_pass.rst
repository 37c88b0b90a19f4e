.. ---------------------------------------------------------------------------
.. r07_top_first_pass.rst : run R07, the top from synthesis to GDS and sign-off
.. ---------------------------------------------------------------------------

==========================================================
R07 The top from synthesis to GDS, first full sign-off run
==========================================================

ctb_top was built by make from synthesis through detailed route on the views of the signed-off lane
of run R06, with the flow of commit f721945 (RTL of commit 1e0c553). The clock tree stage is the
top's own script flow/cts_top.tcl, first run in this form here. The ECO stage stopped on DRC markers,
so fill, extraction and the GDS were run by hand on the routed database, and sign-off ran on that
(section 4). The routed picture is runs/route_ctb_top.png, the congestion map of global route
runs/grt_ctb_top.png, and the streamed layout runs/final_ctb_top.png.

1. Stage figures
================

The flow's stage reports give the following figures (setup at SS against the stage's margin, hold at
FF).

=============  ==========  ========  ==========  ========  =====  ======  ==========
Stage          Setup WNS   Margin    Hold WNS    Overflow  DRC    Cells   Cell area
=============  ==========  ========  ==========  ========  =====  ======  ==========
Synthesis      +356.4 ps   190 ps    \-          \-        \-     27,125  3,888.0
Floorplan      +356.4 ps   150 ps    \-          \-        \-     27,125  4,516.3
Placement      +115.4 ps   75 ps     -4.5 ps     \-        \-     26,827  4,554.6
Clock tree     +71.4 ps    50 ps     +1.4 ps     \-        \-     29,543  4,921.4
Global route   +41.2 ps    25 ps     -4.4 ps     0         \-     29,707  4,933.8
Route          +102.8 ps   10 ps     -9.4 ps     \-        0      29,707  4,933.8
=============  ==========  ========  ==========  ========  =====  ======  ==========

Every stage met its setup margin. SLVT stayed at 3.7% of the top's cells. The ECO stage failed
(section 3), so the run has no final database built by make.

2. Clock tree
=============

The lanes' clock pins leave the net while the tree is built and get a trunk of three BUFx12 levels
(port, between the pairs, one per pair), so all four pins see the same wire. The SRAMs' clock pins
also leave the net, and each gets a buffer beside it fed from the net of the nearest clock gate on
the same clock. Delay buffers then go ahead of the trunk or the trees until the mean register
arrival at SS lies within 10 ps of the lanes' pin arrival plus their views' insertion delay. The
stage printed:

::

  cts: registers at 422.5 ps, lane pins at 243.5 ps plus 296.4 ps, offset -117.4 ps
  cts: registers at 464.0 ps, lane pins at 233.4 ps plus 296.4 ps, offset -65.9 ps
  cts: registers at 495.8 ps, lane pins at 233.4 ps plus 296.4 ps, offset -34.1 ps
  cts: registers at 527.2 ps, lane pins at 233.4 ps plus 296.4 ps, offset -2.7 ps
  cts: 3 delay buffers ahead of the trees
  cts: clk_core mean register arrival at SS 527.2 ps
  cts: clk_core mean register arrival at FF 285.1 ps

Run R05 had 662 ps at SS and 364 ps at FF. Hold repair at the tree added 804 buffers, against 7,061
in R05's database. In R05 the tree builder had put the 42 clock gates and the four lane pins on one
macro tree that spanned the die, and the register tree was delayed behind it; and each SRAM was fed
from the nearest register leaf, about 130 um away, which clocked it 80 to 120 ps after the gated
registers that write it, so 512 SRAM inputs needed hold buffers.

3. Detailed route and ECO
=========================

The first detailed route took 28 minutes for its first pass, which left 10,023 violations, mostly
end-of-line keep-out and spacing on M2, and reached 0 after six passes (10,023, 1,020, 488, 4, 1, 0).
Extraction after it gave setup +102.8 ps at SS and hold -9.4 ps at FF.

The ECO stage found 312 hold endpoints and inserted 171 hold buffers (302 new, resized or moved
cells). Its incremental global route had already removed the wires of the touched nets, so the log's
count of 0 rerouted nets means that none was left to remove. The detailed route of those nets went
from 607 to 331 violations and then stopped:

::

  [ERROR DRT-1231] Pin u_regs.g_stream\[1\].g_slot\[0\].u_slot.d\[89\]$_DFF_P_/SI does not have access point
  eco: routing the touched nets stopped (DRT-1231), routing every signal net again
  eco: 29591 nets rerouted

The full reroute that followed went from 10,086 violations to 331 and stayed there from its sixth to
its 64th pass, and the stage stopped with 331 DRC markers. The markers are metal spacing and shorts
on M1 and M2 between the gated clocks' root nets (clknet_0_*, which carry the tree's double-spacing
rule) and the VDD and VSS rails, at the output pins of their BUFx12 root buffers, for example:

::

  violation type: Metal Spacing
    srcs: net:VDD net:clknet_0_u_regs.g_stream\[1\].u_pending.gated_clk
    bbox = (185.2060, 24.0390) - (185.2430, 24.0660) on Layer M2

The three root buffers that were looked at had not moved in the ECO, and the same nets had routed
clean in the first detailed route. A probe on the ECO's database took the non-default rule off the 55
clock nets named in the markers, removed their wires and routed them again with 4 threads. After its
first pass 162 violations were left, 35 of them M1 and 52 M2 spacing, so the wide rule alone is not
the cause; the probe was stopped there. Why the router finds no legal access to these pins after the
ECO was not found in this run. Keeping the clock nets' wires through the ECO, and routing only
signal nets again, is the next attempt; it has not been written or run yet.

4. Sign-off
===========

Since the ECO stage failed, the routed database was taken on by hand: flow/final.tcl was run on a
copy of route.odb (fill, extraction at SS, TT and FF, netlist), the GDS was streamed with the
Makefile's stream command, and `signoff run signoff/ctb_top.toml -j 12` ran in full on that copy,
with the RTL of commit 1e0c553. Outside make, this database has no stamp, and the run was not
recorded in runs/signoff.csv. The verdict was SIGNOFF FAIL. Its figures:

=============================  ==============  ==================
Figure                         Value           Limit
=============================  ==============  ==================
Setup slack, SS                +93.5 ps        0
Hold slack, FF                 -9.4 ps         0
Hold endpoints missed, FF      107 of 15,461   0
Static IR drop                 0.43%           1.4%
Power (workload, TT)           62.1 mW         \-
=============================  ==============  ==================

Of the checks, 26 passed, among them bench and gatesim (every run on the synthesized and the final
netlist), coverage, mutants, equiv, crossings, clocks, sdc, constrained, exceptions, electrical,
grid, ir, routing, lvs, drc (0 markers in the kit's deck) and levels (the lane's record of run R06).
Three failed. record failed because the run was not recorded (the database was built by hand). The
summary lines are in runs/r07_top_signoff.txt.

- slack: hold misses in both modes at SS (1 endpoint, -2.4 ps), TT (18, -4.2 ps) and FF (107,
  -9.4 ps), the misses that the ECO was to repair. Setup passes everywhere.
- rtl: 4 of 7,418 registers, mac_tdata[57:58] and the output skid's spare_data[57:58], differ from
  the RTL. The frame FIFO of each frame builder held the frame length 14 + 8 n, whose bits 2:0 are
  always 3'b110. Synthesis removed the flops of bits 1 and 2 (frame[17], frame[18] and their FIFO
  entries), and the check starts those RTL registers from any value, which reaches mac_tdata in
  cycles that show an unwritten entry. Commit a900867 stores only bits 10:3; the top bench, coverage
  and mutants pass on it, and the top is to be rebuilt from it.

The project's own checks on the same database:

=============================  =====================================  ==========================
Check                          Result                                 Limit
=============================  =====================================  ==========================
Utilization, flat              51.8%, lane box 67.0%                  52% +/- 3, lane 70%
SLVT share                     2.8% flat, 3.7% top, 2.0% lane         28%
Scan shift                     16 chains, 0 mismatches                0
Reset X (Icarus)               0 unknown control samples              0
Clock skew, flat               107.9 ps at SS, 57.1 ps at FF          62.5 ps (5% of the period)
Flat timing                    setup +104.7 ps, hold -11.8 ps         0
Layer RC, top                  placement +5.1% and 62.9%, global      5%, 90%
                               route +20.7% and 53.1%
=============================  =====================================  ==========================

The flat clock report puts the lanes' clock pins at 105.3 ps at SS, their registers at 204.7 to
244.1 ps inside the lane (310 to 349 ps flat), the top's registers at 326.7 to 381.5 ps and the SRAM
clock pins from 273.6 ps. The SRAMs are clocked early on purpose, for the hold of their inputs, and
they set most of the flat skew; the registers alone spread over about 72 ps. With extracted wires,
the clock arrives much earlier than the tree stage's estimate (lane pins 105 ps against 233 ps), so
the balancing loop of the tree stage worked on figures about twice the real ones.

Flat timing read both levels' final netlists and parasitics in one session a corner. Its worst hold,
-11.8 ps at SS, is on the path that sign-off reports at SS for the top alone (scan_in[8] to the core
reset synchroniser), where sign-off gives -2.4 ps; the difference was not looked into. At FF the flat
and the top's own figure agree (-9.4 ps). Setup is 1.9 ps better flat than the top's own +102.8 ps.
The flat figures by mode and corner:

::

  mode   corner     setup_ps      hold_ps  input_to_output  unannotated
  func   SS            104.7        -11.8                0            0
  func   FF            341.4         -9.4                0            0
  shift  SS            532.8          4.3                0            0
  shift  FF            811.2         -4.5                0            0

5. Not run
==========

The hand-off views of the top (make views-handoff) need the make-built final database, which this run
did not reach. They are open, with the ECO.
