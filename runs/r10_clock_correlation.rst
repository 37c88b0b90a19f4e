.. ---------------------------------------------------------------------------
.. r10_clock_correlation.rst : run R10, clock arrivals and clock wire estimates
.. ---------------------------------------------------------------------------

===================================================
R10: clock arrivals, clock wire estimates and trees
===================================================

Run R10 re-measured the clock arrivals of run R08's routed levels, correlated the flow's clock wire
estimate with OpenRCX, and tried the top's tree stage and global route on R08's placement with the
changes that followed (commits 7ae1c95 to 0dbd304). The databases were copies of R08's; nothing of
R10 went to sign-off. Run R12 rebuilt both levels with these changes.

1. The clock check read ideal wires
===================================

The project's clock skew check called extract_parasitics in a session with SS and FF loaded. That
annotated neither corner: a register's arrival was the same before and after the call, and the
flat figures of run R08 were those of ideal wires. The same register read as follows at SS:

::

  u_coder.l7_code[0]$_DFF_P_/CLK
  extract_parasitics, two corners     (clk_core ^) r 186.10:224.10
  read_spef -corner, each corner      (clk_core ^) r 253.63:299.92

The check now times the flat design of both netlists with each level's SPEF, one corner a session,
as the flat timing check does, and holds the registers of both levels to 5% of the period and each
SRAM to a stated window after its own block's registers. R08 re-measured (ps, midway between early
and late arrival):

==========================  ===============  ===============  ==========================
Pins, SS                    R08 as reported  R08 re-measured  Note
==========================  ===============  ===============  ==========================
Lane clock pins             105.3            182.2 to 187.0
Lane registers, flat        310.0 to 349.4   425.8 to 472.6   mean 438.5
Top registers               344.7 to 381.5   442.4 to 509.6   mean 464.4
Flat register skew          71.5             83.8             limit 62.5
Frame queue SRAMs           273.6, 307.8     355.5, 406.0     -108.8 and -58.4 after
                                                              the top's registers
Lane SRAMs                  14 to 68 after   55 to 59 after   after the lane's registers
Flat register skew at FF    \-               60.1
==========================  ===============  ===============  ==========================

The lanes' registers came 26 ps before the top's, not 45 ps. The top's tree stage balanced to the
lane view's max_clock_tree_path (296.4 ps), which is the latest sink of the lane, an SRAM, and not its
registers. The top's own registers spread over 67.3 ps: the header registers of frame builder 0 came
last (509.6 ps) behind a last-level tree net that drove 23 leaf buffers with a 64 ps slew.

2. Clock wire estimate
======================

On R08's routed trees, the registers' mean late arrival at SS was estimated on placement with
several clock wire values and compared with the SPEF. The extraction gives 0.142 fF (lane) and
0.151 fF (top) per routed um of clock net, and 54.5 and 57.0 ohm per routed um, which count the pin
stubs on M2 and M3 (65% of the lane's clock wire) and the vias.

================================================  ===============  ===============  ============
Clock wire value                                  Lane registers   Top registers    Lane pins
================================================  ===============  ===============  ============
Extracted (SPEF)                                  308.2            492.7            196.0
Stock: M5, 19.3 ohm and 0.172 fF per um           336.8 (+9.3%)    541.8 (+10.0%)   228.6 (+16.6%)
Extracted R and C, 55 ohm and 0.142 fF per um     340.2 (+10.4%)   \-               \-
19.3 ohm and 0.142 fF per um (the flow's)         319.4 (+3.6%)    512.8 (+4.1%)    210.7 (+7.5%)
================================================  ===============  ===============  ============

The flow now sets the clock wires to the extracted capacitance per routed um and M5's resistance.
The estimate's resistance stays low because the placement estimate sees Steiner lengths and no
stubs or vias, and the stubs carry little of the load. The tree stage's estimate was therefore 10 to
12% high in R08 (top 519.4 ps against 464.4 extracted, lane 314.4 against 284.8), not twice the
extracted figure as run R08's record said on the check's ideal wires.

3. Balancing the top to the lanes
=================================

The lane's views now carry the registers' mean clock arrival behind the clock pin for each corner
(flow/views.tcl, ctb_lane_CORNER.clock.tcl), with the lane's own port driver taken off: 256.0 ps at
SS and 135.5 ps at FF on R08's lane, against 254.6 and 139.3 ps measured flat behind the pins. The
top's tree stage balances its registers' mean to the lane pins' arrival plus that figure at SS and
reports FF. On R08's placement it stopped after two delay buffers, at +3.0 ps (SS) and +3.4 ps (FF).

4. Tree experiments on R08's placement
======================================

Each variant ran the top's tree stage and global route on R08's placed top. The register skew was
read on the global-route estimate, which reproduced R08's extracted tail (R08's routed tree on that
estimate: 452.4 to 516.0 ps, the header registers last; extracted 442.4 to 509.6 ps). The placement
estimate did not show the tail.

===========================  ==========  ==========  ==========  ==========  ==============
Variant                      Tree setup  Hold        Cell area   GRT setup,  GRT register
                                         buffers     at tree     hold        skew
===========================  ==========  ==========  ==========  ==========  ==============
R08 (15 ps hold margin)      +59.3       3,818       5,140.5     +52.9,      63.6
                                                                 +10.4
A: new wire value and        +60.9       1,974       \-          +29.3,      53.2
balancing, 10 ps margin                                          +2.1
B: A and BUFx24 on tree      +63.7       1,939       4,995.3     +48.1,      51.0
nets with over 8 buffers                                         +1.9
B with 15 ps margin          +65.4       3,451       5,105.5     +48.9,      \-
                                                                 +2.3
===========================  ==========  ==========  ==========  ==========  ==============

Variant B changed 40 tree buffers to BUFx24. With 15 ps of hold margin the tree stage inserted
1,512 more hold buffers (110 um2) for the same hold at global route (+2.3 against +1.9 ps), because
the global route's repair stopped on the same scan paths (RSZ-0064) in both. The flow keeps B with
10 ps. The skew of the last variant was not read.

5. Not done
===========

- None of these variants was routed or signed off; run R12 is the rebuild with variant B.
- The lane's SRAMs come 55 to 59 ps after the lane's registers by the way they are fed (a buffer of
  their own from the net above the nearest leaf); their schedule states this, it was not designed.
