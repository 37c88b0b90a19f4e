.. ---------------------------------------------------------------------------
.. r14_eco_plant.rst : run R14, the ECO stage on planted misses
.. ---------------------------------------------------------------------------

======================================
R14: the ECO stage on planted misses
======================================

`make eco-plant` (4 threads, flow of commit e552f26) planted two misses in a copy of run R12's routed
ctb_lane, routed and extracted it again, and ran the ECO stage's make target on it. With the flow of
commit ba0d281 the stage gave the same figures. Worst slack (ps, failing endpoints) and markers:

=====================  ============  ============  ===========
Database               Setup, SS     Hold, FF      DRC markers
=====================  ============  ============  ===========
Release route.odb      +55.0, 0      +8.8, 0       0
Planted, routed again  -58.7, 3      -12.4, 2      0
After the ECO stage    +50.9, 0      +9.6, 0       0
=====================  ============  ============  ===========

Setup: input393 went from BUFx2_ASAP7_75t_L to _R and place330 from BUFx6f_ASAP7_75t_L to
BUFx2_ASAP7_75t_R (nets net392, net330, from cw_ready to the output FIFO's clock gates). Hold: the
buffers hold729 and hold727 were taken out of the path to u_context_table.u_regfile/wdata_in[32] and
[0], and their loads moved to net264 and _00592_. The stage swapped _08087_ and place330 to SLVT and
inserted 12 hold buffers, 3 on the planted path and 9 at endpoints already under the 10 ps hold
margin. Its route of 14 cells took 14 min 19 s. It left input393 at RVT and one scan input at
+9.6 ps. Its "0 nets rerouted" is a miscount, since global_route -end_incremental had already removed
those wires. The router also rewired 35 untouched nets, 25 of them clock nets. ctb_top, the final
stage and sign-off on the ECO database were not run.

To run it again on a routed build: `make eco-plant ECO_PLANT_SOURCE=BUILD ECO_PLANT_THREADS=4`, which
copies the flow into build/eco_plant, plants the two misses (scripts/eco_plant.tcl, with
scripts/eco_plant.sh), routes and extracts the copy again, and runs `make` for the ECO stage there.
The plant took about 19 minutes and the ECO stage 16 minutes on the shared machine.

The miscount of rerouted nets is corrected in flow/eco.tcl (the count is now of the touched nets).
The rewiring of untouched clock nets matters to release 1.2, whose metal-only change must keep the
clock wires: there the changed nets are to be routed with the clock nets held as special nets
(design review, DR-24), which this stage does not do.
