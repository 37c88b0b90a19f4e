.. ---------------------------------------------------------------------------
.. r06_lane_signoff.rst : run R06, the lane signed off
.. ---------------------------------------------------------------------------

================================
R06 The lane rebuilt, signed off
================================

ctb_lane was rebuilt by make from synthesis to GDS and its timing views on commit 721d7a3, with the
24-bit code limit, the window without its duplicate column flop and synthesis that keeps every flop's
name. `signoff run signoff/ctb_lane.toml -j 6 --record` then ran in full on that database and gave
SIGNOFF PASS. The routed picture is runs/final_ctb_lane.png, and the sign-off summary lines are in
runs/r06_lane_signoff.txt.

1. Stage figures
================

The flow's stage reports give the following figures (setup at SS against the stage's margin, hold at
FF).

=============  ==========  ========  ==========  ========  =====  ======  ==========
Stage          Setup WNS   Margin    Hold WNS    Overflow  DRC    Cells   Cell area
=============  ==========  ========  ==========  ========  =====  ======  ==========
Synthesis      +383.0 ps   190 ps    \-          \-        \-     7,256   916.6
Floorplan      +371.1 ps   150 ps    \-          \-        \-     7,256   1,036.2
Placement      +143.2 ps   75 ps     +3.3 ps     \-        \-     6,902   1,021.8
Clock tree     +77.7 ps    50 ps     +8.9 ps     \-        \-     7,650   1,100.7
Global route   +81.7 ps    25 ps     +10.1 ps    0         \-     7,679   1,102.8
Route          +96.6 ps    10 ps     +7.7 ps     \-        0      7,679   1,102.8
ECO            +96.6 ps    10 ps     +7.7 ps     \-        0      7,679   1,102.8
=============  ==========  ========  ==========  ========  =====  ======  ==========

Every stage met its margin. The ECO stage found nothing to repair and wrote the routed database
unchanged; until this run it stopped with a Tcl error on that path. SLVT stayed at 2.0% of the cells.
Placement gave +143.2 ps, against +195.1 ps in run R04, and the cause was not looked into. From the
clock tree on, the figures are better than in R04, and the route ended at +96.6 ps against +81.3 ps.

The make run was repeated after a flow edit had been reverted. The clock tree's database came out
byte for byte the same, so global route, route and the ECO stage were not rerun: the flow repeats
exactly at a fixed thread count.

2. Sign-off
===========

The full run passed 27 checks, with frozen, antenna, rebuilt, levels, goals and faults not
applicable. Among its figures:

=============================  ==============  ==================
Figure                         Value           Limit
=============================  ==============  ==================
Setup slack, SS                +89.5 ps        0
Hold slack, FF                 +7.7 ps         0
Clock slew, TT                 24.6 ps         60 ps
Port skew, SS                  32.2 ps         62.5 ps
Static IR drop                 0.468%          0.6%
Power (workload, TT)           11.16 mW        \-
Coverage, lines and branches   100%, 100%      90%
Mutants caught                 96.7%, 100%     85%, 70%
=============================  ==============  ==================

The two items of run R04's signoff/pending are gone. The clock pin u_line_buffer.read_pending that
saw 74.8 ps of slew now sees under 25 ps, with the far-register buffer of the clock tree stage. The
rtl check matches every register: the flop that synthesis had named _13388_ was a read register that
Yosys's memory pass made out of the start-pixel array and u_window.position[0], which equalled
row_start. The window now uses row_start, and synthesis maps arrays to flops before its coarse
passes, so no flop loses its name (lane 1,123 flops, top 7,406).

The lane's own bench (ctb_lane_tb) catches the mutant that survived run R04. One drawn mutant
survives: bit 20 of an output FIFO entry stuck at 0. Only the packer's second word reaches that
entry, and the low 40 bits of that word are zero since codes are 24 bits, so no test can show it.

3. Layer RC
===========

The layer RC check was run on copies of this run's global-route and routed databases. With the
flow's set_layer_rc values from the platform, the placement estimate gave +4.6% of total wire
capacitance against OpenRCX (limit 5%) with 74.0% of nets over 20 um within 15% (limit 90%), and
the global-route estimate +24.6% with 60.0%.

Per layer, the global-route guides are 0.965 times the routed length, so detours are not the cause.
The global-route estimate adds a wire on M2 from each pin to its gcell's centre, about 7,960 um here,
which makes the estimated M2 length 1.87 times the routed one. That stub is the whole +24.6%.
Extraction gives 0.170, 0.167, 0.153 and 0.123 fF/um on M2 to M5 per routed um, against the
platform's 0.185, 0.154, 0.189 and 0.172, and 29.8, 31.3, 17.9 and 19.0 ohm/um, against 46.2, 36.3,
20.3 and 19.3.

Values fitted to these measurements (M2's capacitance halved to absorb the stubs) give -0.0% at
placement and -0.6% at global route, both within 5%, but only 74.6% and 50.7% of long nets within
15%. Coupling is 40 to 73% of each long net's capacitance, so the capacitance per routed um spreads
from 0.131 to 0.185 fF/um, and even the exact routed length per layer puts only 79 to 83% of long
nets within 15%. The share target needs a different estimate, not other layer values. The fitted
values change the clock tree's wire estimate as well, so they were not put into the flow in this
pass, and the check stays a miss in signoff/pending.

4. Not run
==========

Flat timing and the flat clock skew need the top's routed database, which this run did not reach.
