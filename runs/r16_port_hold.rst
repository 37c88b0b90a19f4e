.. ---------------------------------------------------------------------------
.. r16_port_hold.rst : run R16, hold on the top's input ports
.. ---------------------------------------------------------------------------

==========================================
R16: hold on the top's input ports
==========================================

Run R16 takes run R15's top from its tree-stage database to GDS with the global-route stage of commit
8f3a5bf, which repairs the top's hold a second time with the input ports' nets derated (flow
baseline, section 8). It ran in a scratch clone on a copy of R15's build C (commit 5faadb9), where
`make gds` with the flow's 8 threads redid what the new stage script touches. The lane's global
route ran again and wrote a database byte-equal to R15's, so none of its later stages ran again, and
its GDS was equal to R15's. The top ran again from global route to GDS. Its final database gives the
top's base digest in runs/base (commit 3b0e9f6), against which the release run is compared.

1. The miss and its cause
=========================

In R15 detailed route left one hold miss at FF, -4.9 ps, on scan_in[8] to the scan input of the head
of chain 8 (g_stream[1].u_frame_builder.u_events.entries[1][17]). The global-route estimate of that
path had read +20.8 ps, because it put 35.4 ps on the net from the port's buffer on the south edge to
the chain head, against 14.4 ps extracted (R15 record, section 3). Every input port's worst hold path
was timed on R15's global-route database (wire estimate) and on its routed database (extraction).
The ten largest losses between the two are given in the following table (ps).

==============  ==============  ===========  ====  ===========================================
Port            Global route    Detailed     Loss  Endpoint
                (estimate)      route
==============  ==============  ===========  ====  ===========================================
scan_in[8]      +20.8           -4.9         25.8  chain 8's head in frame builder 1
scan_in[2]      +59.4           +44.3        15.1  u_lane1/scan_in[0]
scan_in[3]      +63.7           +48.7        15.0  u_lane1/scan_in[1]
scan_in[0]      +59.4           +44.7        14.7  u_lane0/scan_in[0]
scan_in[5]      +66.5           +52.7        13.9  u_lane2/scan_in[1]
scan_in[15]     +77.0           +65.3        11.7  u_ahb_bridge.xfer_wdata[19] (scan input)
scan_in[14]     +54.4           +43.3        11.1  u_frame_arbiter.count_aborted[0] (scan input)
sen1_frame_end  +31.7           +21.4        10.3  unpacker 1's input register
scan_in[1]      +55.7           +46.9        8.9   u_lane0/scan_in[1]
scan_in[10]     +32.9           +24.5        8.4   u_regs.access_wdata[28] (scan input)
==============  ==============  ===========  ====  ===========================================

The scan ports' nets are the longest port nets of the top, from the south edge to their chain heads.
The estimate on most data ports lies the other way: the sensor data ports read 10 to 21 ps better
after detailed route than at global route.

2. The repair
=============

After its usual hold repair, the top's global-route stage sets the early net delay of the 373 data
input port nets (each port's own net and its buffer's output net) to 0.4 of the estimate, the
extracted share of scan_in[8]'s net, repairs hold to the same 10 ps margin, and reads the SDC again.
The lane's ports are driven by the top and get no such repair. A derate of 0.4 on the estimate put
scan_in[8]'s path at +0.3 ps in R15's global-route database, so its repair to the margin adds about
10 ps, which covers the 4.9 ps miss.

Setup slack at SS and hold slack at FF at each stage of the top, with R15's figures (ps):

==============  ======  ===============  ===============
Stage           Margin  ctb_top, R16     ctb_top, R15
==============  ======  ===============  ===============
Clock tree      50      +53.9, +7.2      +53.9, +7.2
Global route    25      +50.9, +6.7      +44.1, +6.7
Detailed route  10      +64.2, +5.1      +59.4, -4.9
ECO             10      nothing to       stopped, 333
                        repair           markers
Final           0       +64.2, +5.1      not reached
==============  ======  ===============  ===============

With the derate, the stage's second repair read a worst hold of +0.8 ps, found 38 endpoints under
the margin and left 31,363 cells, 34 more than R15's global route. Its hold figure is that of the
SDC read again, where one endpoint (g_stream[1].u_frame_builder.header[205], as in R15) stays at
+6.7 ps under the margin (RSZ-0064). Detailed route left 0 markers after its first route. scan_in[8]'s
path read +32.0 ps at global route and +6.6 ps after detailed route. The worst hold after detailed
route, +5.1 ps, is on a scan path between two top registers (frame builder 1's header[287] to
u_regs.slot_mac_da[109]). The top's detailed route took 40 min 52 s.

3. Sign-off of the trial build
==============================

`signoff run --record` in the scratch clone gave SIGNOFF PASS at ctb_lane (26 checks; its lock check
was not applicable there, since the clone had no lock beside it when the lane's run started) and at
ctb_top (29 checks, the lock compared): top setup +65.8 ps at SS, hold +5.1 ps at FF, cell area
5,008.4 um2, power 61.89 mW (estimate), 31,160 timed endpoints. Its drc check took 39 min 17 s, its
mutants 32 min 19 s, with 5 jobs on a machine shared with the release run. These rows were not
committed; runs/signoff.csv is renewed by the release run.

4. The ECO stage's retry on R15's routed top
============================================

The ECO stage's retry on a DRT-1231 stop never ran in R15: catch gives only the error's id, so the
stage found no pin name and went straight to a reroute of every signal net, which ended with 333
markers. Commit 483845c reads the pin from the router's logged text. On a copy of R15's routed top,
outside the flow with 6 threads, the stage inserted the same 146 hold buffers and routed the 292
touched nets. The route stopped on DRT-1231 at u_frame_builder's word[4] scan enable pin (net2413);
the stage removed that net's wires and routed again, and the second route stopped on DRT-1231 at
u_frame_arbiter.images_sent[9]'s scan enable pin (net2475) after two iterations (651 markers). Both
pins are flops' SE pins on scan-enable nets beside the new buffers. The trial was stopped there, at
75 minutes, to free cores for the release run; the reroute of every signal net that would follow a
third stop is what left 333 markers in R15. An ECO reroute that keeps the clock wires remains open
(design review, DR-24).

5. What was not run here
========================

R16 is not a build from a clean clone: the top's stages up to the tree are R15's build C, whose
databases were equal to build A's. The release run (run R17) rebuilds both levels from a clean clone
and compares their final databases with runs/base.
