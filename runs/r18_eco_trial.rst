.. ---------------------------------------------------------------------------
.. r18_eco_trial.rst : run R18, trial of release 1.2's ECO stage on release 1.1's top
.. ---------------------------------------------------------------------------

=====================================================
R18: trial of the metal-only change on release 1.1
=====================================================

Run R18 is the first run of release 1.2's ECO stage (eco/eco.mk) on release 1.1's routed top. It
used a copy of run R17's build folder (release 1.1, commit 3b0e9f6), whose final top matched the
committed base digest, and the scripts of this repository as they stood at each step (commits
c34ac9b to 1868c2e). It is a trial, not the release run: the steps were started by hand in the
order that make runs them, and the ECO route's attempts were run by a shell loop of the same steps
as eco.mk's, while eco/route.tcl and eco/route_check.tcl were still being corrected between
attempts (section 4). The release run, `make signoff` unattended from a clean clone, was not run. Report excerpts:
runs/r18_eco_reports.txt (netlist reading, patch, masks, route check, timing, skew, own checks) and
runs/r18_top_eco_signoff.txt.

1. Reading of release 1.1's netlist
===================================

eco/netlist_read.py and the queries of eco/patch.tcl read the final top netlist and database of
release 1.1 (R17's build).

Image counters. Synthesis mapped each of the four 32-bit counters (images_sent and images_aborted of
each stream, in ctb_frame_arbiter) to 32 scan flops whose next state is the core reset AND the
increment logic: in every bit the reset is a distinct input pin of one gate of the bit's next-state
logic (an AND2, AND3 or OA21 input), 32 pins a counter, 128 in all. Each pin is on a buffer copy of
the core reset (the output of the reset synchroniser's test-mode mux), on four buffer nets that also
feed other logic. No gate of these cones feeds another counter or another register (checked by
eco/patch.tcl for every pin). The clear therefore costs, for each counter, one gate that makes "reset
and not clear" and enough drive for 32 pins, and no gate in the bits.

==================  ==================================  ====================
Counter             Reset pins on buffer nets           Centre of its pins
==================  ==================================  ====================
images_sent[0]      net1411 24, net1415 8               (189.9, 28.3) um
images_sent[1]      net1411 8, net1413 16, net1414 8    (196.6, 16.0) um
images_aborted[0]   net1414 20, net1415 12              (199.5, 8.7) um
images_aborted[1]   net1414 30, net1415 2               (201.7, 6.1) um
==================  ==================================  ====================

Write and read decode. The register file's decode is built from its 12 access registers (busy,
access_write, access_address[9:0]). eco/netlist_read.py evaluated the 159 nets behind them as truth
tables and found every decode that the patch needs already present, in the polarities below, so no
spare is spent on decoding.

==================  ======================  ==========================================================
Function            Nets                    Meaning
==================  ======================  ==========================================================
n_stream_write_0    _22876_, net1309        Stream 0 write access (busy, write, stream block, select
                                            0), low
n_stream_write_1    _22938_, net1308        Stream 1 write access, low
n_offset_sent       _23134_, net1365        Register offset 11 (IMAGES_SENT), low
n_offset_aborted    _23000_, net1379        Register offset 12 (IMAGES_ABORTED), low
n_read              _23034_, net1374        Read access cycle (busy, not write), low
read_not_id         _23031_                 Read access cycle of an address other than the ID
==================  ======================  ==========================================================

ID. The ID constant is folded into the read data registers' next-state logic: read_not_id gates
the read value of the ten bits that are 1 in 0x43544201. Revision 0x02 changes bits 0 and 1: bit 0
must read 0 and bit 1 must read 1 in a read of address 0.

2. The patch
============

eco/patch.tcl maps the change onto the spare groups of run R17 nearest the loads, by query, and
adds, removes, resizes and moves no instance.

==================  ==============================  ==================================================
Change              Spares (group, kind)            Function
==================  ==============================  ==================================================
images_sent[0]      07 OAI22, 07 INVx2, 07 INVx2    OAI22(n_stream_write_0, n_offset_sent, reset,
                                                    reset), then two INVx2 of 16 pins each
images_sent[1]      05 OAI22, 05 INVx2, 06 INVx2    as above, stream 1
images_aborted[0]   06 OAI22, 05 INVx2, 12 INVx2    as above, n_offset_aborted
images_aborted[1]   12 OAI22, 06 INVx2, 12 INVx2    as above, stream 1
ID bit 0            01 OR4, 01 AND4                 D AND (n_read OR read_not_id)
ID bit 1            01 NOR2, 00 OR4                 D OR NOR(n_read, read_not_id)
==================  ==============================  ==================================================

Sixteen spares are used, in six groups (00, 01, 05, 06, 07 and 12), all in the register file's
region of the east third: 4 OAI22x1, 8 INVx2, 2 OR4x1, 1 AND4x1 and 1 NOR2x1. Each spare lies 2.1 to
21.2 um from the centre of its loads (build/ctb_top_eco/reports/patch.txt). Each counter's 32 reset
pins are split at the median of their spread between two INVx2, 16 pins each; the OAI22x1 drives
the two inverter inputs. No spare flop is used. The patch lifted 34 spare inputs from their ties,
moved 130 load pins (128 reset pins and the D pins of read data bits 0 and 1), created 16 nets and
left 35 nets with changed connections. dont_touch was cleared on the 16 spares used; the other 474
spare logic cells keep it.

3. The ECO route
================

eco/route.tcl routes the changed nets in a scratch session from the patched DEF, with every other net
made special (its wires, vias and the router's patch rectangles as special wiring), the clock nets
among them, and routing blockages of one track beside and beyond every held clock wire in the
change's region (164.9, -2.6 to 231.4, 43.9 um at first: 9,207 blockages on M2 to M5). Only M2 to M5
are routed. Each attempt took 8 to 12 minutes on 8 threads, most of it in the router's set-up and
pin access of the whole top.

The attempts, in order, with what each found and the answer that the scripts gave:

========  ====================================================  ====================================================
Attempts  Found                                                 Answer (and the script change that it took)
========  ====================================================  ====================================================
1, 2      6 to 12 markers; the moved reset pin of cell _39790_  Blockages taken off around markers; then the cell's
          (AND3) took an access point at the end of a held      other held nets routed again with it, so that the
          clock wire (clknet_leaf_163), on which no route is    router picks the cell's access points together (one
          clean. A second route in the same session stopped     attempt a session from then on)
          with DRT-0218
3         0 markers. The spliced top signed off as a trial      20 corner spacing errors between new and held wires,
          (section 4): routing and drc fail                     which the router does not hold to the corner spacing
                                                                of special wiring: the router's own check on the
                                                                spliced top added (eco/route_check.tcl)
3 to 6    20, then 22 check violations when every held net in   Routing the held nets again spread the errors;
          a violation was routed again                          replaced by a blockage at the violation, and a held
                                                                net routed again only at a routed pin
7 to 10   15, 5, 5, 1 check violations; markers against the     Held wires on M2 and M3 in the routed nets' guides
          new blockages                                         copied as blockages (from attempt 7); a marker
                                                                against such a copy routes that held net again
11        0 markers, 0 check violations; but net1366, routed    A held net with a wire above M5 is never routed
          again at a marker, had wires on M6: M6 and VIA56      again (from attempt 12)
          changed
12 to 17  1, 1, 1, 4 and 1 check violations or markers, each    Answered. Attempt 16 ended in an error at its end
          answered                                              (its script had been edited while it ran, to copy
                                                                held via pads too) and was run again as 17
18        0 markers, 0 check violations between routed and      Converged
          held nets
========  ====================================================  ====================================================

Attempt 18 routed 66 nets: the patch's 35 changed nets and 31 held nets routed again (none a clock
net, none with a wire above M5); 65 of them have new wiring, one kept its old route. The router's
check on the spliced top then found no violation that names a routed net; it reports 50 violations
that name none, release 1.1's own (sign-off's routing and drc checks pass release 1.1 and did not
flag them), and 4 on one routed net each at a pin (an end-of-line keep-out on M3 and a minimum
width on M3), which it leaves (section 5). eco/masks.py on release 1.1's final DEF and the ECO'd
one: components, special nets and pins unchanged; wiring changed on M1 to M5 and VIA12 to VIA45,
and on no layer above (M6, VIA56 and up unchanged).

4. Sign-off trial of the first spliced top
==========================================

The top of attempt 3 (38 nets routed, 37 with new wiring; masks changed M1 to M5 and VIA12 to VIA45,
M6 and up unchanged) was finished by eco/final.tcl and streamed, and signed off as a trial with
`signoff run signoff/ctb_top_eco.toml -j 6` (not --record, 33 min). SIGNOFF FAIL, for three checks:
routing and drc (the corner spacing errors of section 3: M2.S.6 4, M3.S.6 15 in the deck's sampled
windows; 20 in routing), and record (runs/signoff.csv has no ctb_top_eco rows yet). The other 28
checks passed, among them:

- frozen 13 of 13: base_layers, pins, pin_order, outline and clock_tree unchanged against release
  1.1's final top, and no wire or via changed on V5 to M9; cells added, removed, resized and moved 0;
- equiv against the resynthesised patched RTL and rtl against the patched Verilog (6 of 6 each);
- bench 16 of 16 on the patched RTL, gatesim 24 of 24 on the ECO'd netlist (the twelve runs check
  the clear, the refused byte and halfword writes and ID 0x43544202), coverage and mutants;
- slack 36 of 36: setup +67.4 ps at SS and hold +5.0 ps at FF (release 1.1: +65.8 and +5.1 ps),
  both modes at SS, TT and FF; clocks, crossings, exceptions, sdc, constrained, electrical;
- IR drop 0.425% (limit 1.4%), power 61.88 mW (release 1.1: 61.89 mW), port skew 18.7 ps, die
  59,257 um2; lvs, grid, placement, macros, levels and goals.

The own checks were run on that top only in part: the base digest check passed on the ECO'd final
database (604,520 instances and 317 pins as in runs/base/ctb_top.base.gz), and the clock check gave
62.3 ps flat register skew of clk_core at SS, as release 1.1 (limit 62.5 ps). eco/skew_diff.py on the
two arrival files: no register moved by more than 0.34 ps; the leaf nets that moved most are ten
leaves behind u_regs.g_stream[1].u_pending's clock gate (+0.27 to +0.34 ps) and clknet_leaf_163
(-0.31 ps), beside the changed nets. The spliced tops of later attempts were not signed off, and
the flat timing, scan, reset, utilization, SLVT and spare checks were not run on an ECO'd top.

5. The converged top
====================

eco/final.tcl read the spliced DEF of attempt 18 back, restored placement status and dont_touch,
and wrote the final database, netlist and one extraction a corner; flow/stream.py wrote its GDS. The
base digest check passed on the ECO'd final database (604,520 instances and 317 pins unchanged
against runs/base/ctb_top.base.gz). Picture: runs/final_ctb_top_eco.png (flow/layout_map.py).

Slack before and after, from eco/timing.tcl, one session a mode and corner on each top's own
extraction (ps; build/ctb_top_eco/reports/timing_table.txt holds every corner):

============  ====================================  ============  ==========  ========
Mode, corner  Figure                                Release 1.1   ECO'd top   Change
============  ====================================  ============  ==========  ========
func SS       worst setup                           +65.8         +59.5       -6.3
func FF       worst hold                            +5.1          +5.0        -0.1
func SS       setup into the 128 counter bits       +407.9        +412.5      +4.6
func FF       hold into the 128 counter bits        +49.2         +49.2       0.0
func SS       setup into the read data bits 0, 1    +404.0        +303.7      -100.3
func FF       hold into the read data bits 0, 1     +39.0         +60.2       +21.2
func SS       the clear's path, setup               \-            +413.2
func FF       the clear's path, hold                \-            +116.3
shift SS      worst setup                           +1,025.9      +1,025.9    0.0
shift FF      worst hold                            +6.6          +6.6        0.0
============  ====================================  ============  ==========  ========

The read data bits lose 100.3 ps at SS to the two gates of the ID patch and keep 303.7 ps. The clear
reaches the counters through the decode nets, one OAI22x1 and one INVx2, with +413.2 ps of setup at
SS and +116.3 ps of hold at FF (build/ctb_top_eco/reports/clear_path.*.txt). The worst setup path of
the top moved by -6.3 ps and keeps +59.5 ps.

The project's own checks on the ECO'd top, in the work folder whose build/ctb_top is the ECO'd top
and whose rtl/ is the patched copy: utilization 52.2% with the lane box at 67.2%; SLVT 2.3% flat;
flat register skew of clk_core 62.3 ps at SS (limit 62.5 ps), as release 1.1; flat timing with the
four lanes setup +58.1 ps and hold +5.0 ps (release 1.1: +64.7 and +5.1); scan shift through all 16
chains, 0 mismatches; four-state reset on the patched RTL and on both netlists, 0 registers without
reset. The reset checks first failed to run (the work folder had no build/eco for the patched
copy's paths); the link was added to eco/eco.mk and they were run again. eco/skew_diff.py: the skew
is 62.3 ps at SS and 37.1 ps at FF before and after; no register moved by more than 0.41 ps at SS;
the leaf nets that moved most are clknet_leaf_163_clk_core_regs (-0.39 ps on the mean of its 8
registers) and leaves behind u_regs.g_stream[1].u_pending's clock gate (-0.34 to -0.35 ps) and
u_slot's (+0.28 to +0.29 ps), beside the changed nets (build/ctb_top_eco/reports/skew_diff.SS.txt).

Sign-off: `signoff run signoff/ctb_top_eco.toml -j 8 --record` on this top gives SIGNOFF PASS
ctb_top_eco, 30 checks passed (20 min 41 s), with antenna (no rules in the kit), rebuilt and faults not
applicable, and record not applicable on this first recorded run; its figures are the ctb_top_eco
rows of runs/signoff.csv, and runs/r18_top_eco_signoff.txt is the log's verdict lines. frozen 13 of
13 (cells added, removed, resized and moved 0, 64 nets rerouted), routing 5 of 5 and drc 3 of 3 (the
deck on 125 of 624 windows, as for the top), equiv and rtl 6 of 6, bench 16 of 16 and gatesim 24 of
24, mutants, slack 36 of 36 (setup +59.5 ps at SS, hold +5.0 ps at FF, +14.4 ps at SS), IR drop
0.425%, power 61.88 mW, port skew 18.7 ps, die 59,257 um2, levels and goals. The pending rows that
this session had listed for ctb_top_eco (routing, drc, record) were removed before this run, since
sign-off fails a row under which nothing fails. --release was not run.

6. Not run, and open
====================

- ctb_top_eco with --release, and the release run of 1.2 (`make signoff` unattended from a clean clone, --release at every
  configuration) was not run, and the ECO stage has not run by make from release 1.1's build to its
  end: how many route attempts a build from scratch takes is not known. eco.mk allows 16.
- The ECO'd top's hand-off views (make eco-views) were not made.
- The router's check left 4 violations on one routed net each at a pin (section 3); sign-off's
  routing and drc checks passed that top.
- The integration notes' clock and port tables keep R12's figures.
