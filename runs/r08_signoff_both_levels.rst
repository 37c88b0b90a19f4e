.. ---------------------------------------------------------------------------
.. r08_signoff_both_levels.rst : run R08, both levels rebuilt and signed off
.. ---------------------------------------------------------------------------

======================================
R08: both levels from the frozen RTL
======================================

Run R08 rebuilt both levels with make from an empty build folder, from the RTL frozen at commit
a900867 and the flow of commit 180f59a (GDS streamed by the flow of commit 6049559). It is the first
run in which the top reaches a final database through make, and both levels give SIGNOFF PASS.

1. Changes from R07
===================

R07's top kept 5 ps of hold at FF from the tree on and still lost it by route: +1.4 ps after the
tree, -4.4 ps at global route and -9.4 ps at detailed route. The tree stage's estimates give about
twice the extracted insertion delay, so the skew that hold repair sees changes at extraction. The top
now keeps 15 ps (specification, section 9.8). The tree stage then inserted 3,818 hold buffers
(R07: 804), for 219 um2 more cell area, and detailed route ended at +3.6 ps of hold at FF, so the
ECO stage had nothing to repair.

R07's ECO had resized and moved cells next to the gated clocks' root buffers, and its reroute then
stalled on 331 spacing markers between those roots and the rails. The ECO now sets dont_touch on
every clock net and the cells that drive one, and on DRT-1231 removes only the named net's wires and
routes again. Both paths were tried on a copy of the lane's routed database with a 25 ps hold margin
(978 new, resized or moved cells): the reroute went from 2,958 violations to 0 in five passes and
hold rose from +7.7 to +25.0 ps at FF, with setup at +40.4 ps. DRT-1231 did not occur there, so the
retry on it has not run yet.

The last part of the lane and top tree scripts moved into flow/cts_finish.tcl; the lane built from
it gives the same figures as R06 at every stage. The GDS is now written without dates, and the final
stage is a single make target, since make had remade the lane's final stage on every `make gds`.

2. Stage figures
================

The flow's stage reports give the following figures for the top (setup at SS against the stage's
margin, hold at FF). The lane's figures equal those of run R06.

=============  ==========  ========  ==========  ========  =====  ======  ==========
Stage          Setup WNS   Margin    Hold WNS    Overflow  DRC    Cells   Cell area
=============  ==========  ========  ==========  ========  =====  ======  ==========
Synthesis      +356.4 ps   190 ps    \-          \-        \-     27,121  3,890.0
Floorplan      +356.4 ps   150 ps    \-          \-        \-     27,121  4,518.3
Placement      +111.4 ps   75 ps     -4.9 ps     \-        \-     26,771  4,556.7
Clock tree     +59.3 ps    50 ps     +13.5 ps    \-        \-     32,467  5,140.5
Global route   +52.9 ps    25 ps     +10.4 ps    0         \-     32,746  5,161.5
Route          +83.3 ps    10 ps     +3.6 ps     \-        0      32,746  5,161.5
ECO, final     +83.3 ps    10, 0 ps  +3.6 ps     \-        0      32,746  5,161.5
=============  ==========  ========  ==========  ========  =====  ======  ==========

Detailed route took 45 minutes on 8 threads: 9,483, 974, 531, 2 and 0 violations in five passes.
SLVT is 2.6% of the top's cells.

3. Sign-off
===========

`signoff run signoff/ctb_lane.toml -j 8 --record` and then `signoff run signoff/ctb_top.toml -j 12
--record` ran on the databases that make built, with the RTL of commit a900867. Both gave SIGNOFF
PASS: the lane with 27 checks and the top with 29, levels among them, which reads the lane's
report. Both were run again on the same databases with the bench of commit 8227443 (below), with the
same verdicts and figures. The summary lines of those runs are in runs/r08_lane_signoff.txt and
runs/r08_top_signoff.txt, and the figures in runs/signoff.csv. The lane's figures equal those of run R06. The top's main figures:

=============================  ==============================  ==================
Figure                         Value                           Limit
=============================  ==============================  ==================
Setup slack, SS                +65.5 ps func, +498.5 shift     0
Hold slack, FF                 +4.4 ps                         0
Hold slack, SS                 +16.2 ps                        0
Port skew, clk_core, SS        44.0 ps                         62.5 ps
Clock slew, TT                 22.6 ps                         60 ps
Static IR drop                 0.371% VDD, 0.425% VSS          1.4%
Power (workload, TT)           62.0 mW                         \-
DRC, LVS                       pass (markers only in the 17    \-
                               rules that stock blocks break)
Gate-level runs                12 runs on both netlists, from  all pass
                               three random starts and ones
Coverage                       99.8% lines, 99.5% branches     90%
Mutants                        100% all, 100% control          85%, 70%
=============================  ==============================  ==================

The worst setup path at SS runs from the sensor input sen1_valid to the enable of a register file
clock gate. The worst hold path at FF is a scan path in the frame builder.

The first run left one drawn mutant alive at the top: the frame FIFO's full decision in stream 1 on
a push without a pop (rtl/ctb_fifo.sv, line 48), inverted. Its effect is a one-cycle intake stall
after every frame close, too small for the bench's throughput and latency bounds, and an overflow of
the 4-entry frame FIFO only if a close comes in the very next cycle after the fourth entry was taken.
The dense_lines run now reaches that case (commit 8227443). In each stream, four one-line images
wait behind a 4,000-cycle MAC hold, and a short line, chosen with the model, codes to two full frames
and one word, so that its second full frame closes with three frames queued while the other lane's
last word waits for the next cycle. Both levels were signed off again on R08's databases with that
bench: SIGNOFF PASS at both, with the same figures, and the mutant is caught by test=dense_lines
(mutants 100% all, 100% control).

4. The project's own checks
===========================

`make -k checks CHECK_STAGE=final` ran on the final databases and netlists of both levels. Its
results:

=====================  ==========================================================  ====================
Check                  Measured                                                    Limit
=====================  ==========================================================  ====================
Utilization            52.2% flat, lane box 67.0%                                  52% +/- 3 points, 70%
SLVT share             2.3% flat, 2.6% at the worst level                          28%
Flat timing            setup +78.3 ps (SS), hold +4.4 ps (FF), 0 input-to-output   0 ps
Clock skew             107.9 ps flat at SS (8.6% of the period), 57.2 ps at FF     5% of the period
Layer RC               lane placement +5.5% and 72.1%, global route +24.6% and     5%, 90%
                       60.0%; top placement +5.9% and 61.1%, global route +21.9%
                       and 52.6%
Scan shift             0 of 16 chains failed, 0 mismatches                         0 mismatches
Reset, four-state      0 unknown control samples after the resets                  0 unknown
=====================  ==========================================================  ====================

Flat timing read both levels' final netlists and parasitics, one corner a session. Its worst paths
against the levels alone:

::

  mode   corner     setup_ps      hold_ps  input_to_output  unannotated
  func   SS             78.3          9.4                0            0
  func   FF            332.5          4.4                0            0
  shift  SS            498.5         20.2                0            0
  shift  FF            779.7          9.5                0            0
  func SS setup: sen1_valid to u_regs.g_stream[1].u_pending.u_gate.u_icg/ENA
  func FF hold:  u_regs.slot_present_offset[33]$_DFF_P_/QN to g_stream[0].u_frame_builder.header[186]$_DFF_P_/SI
  ctb_lane  setup at SS 96.6 ps        hold at FF 7.7 ps
  ctb_top   setup at SS 83.3 ps        hold at FF 3.6 ps

The flat setup slack is 5.0 ps below the top's own, on a sensor input whose budget counts from the
mean clock arrival. Flat, that mean includes the lanes' registers, which are clocked earlier than the
top's, so the input's reference moves. R07's flat hold miss on scan_in[8] (-11.8 ps at SS) came from
the same shift of the reference, and is covered here by the larger hold margin.

The clock report puts the lanes' clock pins at 105.3 ps at SS, their registers at 204.7 to 244.1 ps
inside the lane (310.0 to 349.4 ps flat), the top's registers at 344.7 to 381.5 ps, and the frame
queues' clock pins at 273.6 and 307.8 ps. The queues are clocked early on purpose, for the hold of
their inputs. Registers alone spread over 71.5 ps, so the check misses even without the SRAMs.
Both checks that miss stay in signoff/pending.

5. Layer RC
===========

The correlation was examined on R08's databases, outside the flow. Both SPEFs are compared on the
same quantity: OpenRCX's net totals hold ground and coupling capacitance, and the estimates' totals
hold wire capacitance, neither with pin capacitance. The check's session had left the clocks ideal,
so its placement estimate had no clock nets while the global-route one had them; it now reads the
SDC with the built tree, as the flow's stages after the tree do.

The placement estimate's lengths are close to the routed ones (median ratio 0.97 on the lane's long
nets), so the nets outside 15% differ in capacitance per um. Extracted, that runs from 0.138 to
0.184 fF/um (10th to 90th percentile) on the lane's long nets and from 0.128 to 0.192 on the top's,
since coupling, 55% of the extracted total, follows the wires alongside. Even the routed length of
each net times the best single value leaves 82.6% (lane) and 70.3% (top) within 15%, and a best fit
per layer on routed lengths 79.1% and 73.0%. The global-route estimate carries 1.88 times the routed
M2 length on the lane (1.58 at the top), from pin stubs to the guide's cell centres, and 0.44 times
the routed M4, where detailed routing moves wire up.

Layer values fitted on the lane, with M4 held at its routed value, bring every total within 5%
without a refit on the top (lane +1.4% and +2.5%, top +2.1% and +1.6%, placement and global route),
with shares of 74.8%, 60.7%, 65.5% and 55.4%. They lower the estimated wire load by about 20%, so
they go into the flow only with a full rebuild, which was not made in this run. The 90% share needs
an estimate that counts the neighbouring wires, which this OpenROAD's estimate_parasitics does not
offer.

6. Not done in this run
=======================

- The retry of the ECO's route on DRT-1231 has not run on a real stop.
- The lanes' clock pins still arrive too early against the top's registers, because the tree
  stage balances on estimates that are about twice the extracted latency. No run has yet tried to
  correct that.
- The fitted layer values are not in the flow, and the layer RC share stays missed.
