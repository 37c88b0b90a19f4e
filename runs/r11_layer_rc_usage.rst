.. ---------------------------------------------------------------------------
.. r11_layer_rc_usage.rst : run R11, third layer RC attempt
.. ---------------------------------------------------------------------------

=================================================
R11: layer RC estimate scaled by routing usage
=================================================

The layer RC target asks that 90% of the nets over 20 um lie within 15% of OpenRCX's capacitance in
the placement and global-route estimates. Stock values (run R08) and a per-layer fit (run R09) missed
it. Run R11 broke the misses down and tried an estimate of a different kind, on copies of R08's and
R09's databases, with the layer values of commit 0dbd304 (those of R09). The estimate is not in the
flow, and no level was rebuilt with it.

1. Breakdown of the misses
==========================

Each net over 20 um was classed by layer, length, fanout, the global router's usage around it, and
the share of its routed length that runs beside another net's wire on an adjacent track. The table
gives the share within 15% and the median error for R09's values (the flow's), lane and top at
placement (P) and global route (G).

====================================  ============  ============  ============  ============
Class                                 Lane P        Lane G        Top P         Top G
====================================  ============  ============  ============  ============
Neighbour share under 30%             48%, +16%     60%, +2%      50%, +15%     54%, +8%
Neighbour share 30% to 50%            93%, -4%      63%, -10%     88%, -3%      71%, -8%
Neighbour share 50% and more          78%, -10%     45%, -16%     44%, -17%     34%, -19%
Global-route usage, lowest third      48%, +14%     46%, -6%      45%, +15%     47%, +6%
Length 20 to 40 um                    80%, -2%      72%, -6%      69%, +2%      61%, -4%
Length 80 um and more                 85%, -7%      41%, -16%     59%, -3%      51%, -10%
Fanout 8 and more                     83%, -3%      65%, -8%      80%, +3%      64%, -2%
All                                   76%, -2%      59%, -10%     64%, +2%      57%, -5%
====================================  ============  ============  ============  ============

With the stock values, the nets with under 30% of their length beside a neighbour held 65% to 78%
of the misses. Length and fanout split the misses far less sharply. Coupling is 52% to 55% of the
extracted capacitance. Each net's routed length per layer with its own neighbour share would reach
96% to 99% within 15%; with the global router's usage in place of the neighbour share, 87% to 89% on
the lane and 75% to 85% on the top.

2. Hypothesis
=============

Written before the attempt ran: the misses come from coupling, which follows the occupancy of the
adjacent tracks, while the estimates use one value per layer at a mean occupancy. An estimate that
gives each net a ground part plus a coupling part scaled by the router's usage of its own gcells on
each layer (a trial global route at placement, the real one at global route) will raise the share to
about 80% to 85% on the lane and 70% to 80% on the top, with totals within 5%, and still miss 90% on
the top, because the detailed router decides within a gcell which wires run side by side. It is
falsified if the share rises by less than 5 points at either level when the model is fitted on R08
and measured on R09.

3. Attempt
==========

Each net's OpenROAD estimate was written as SPEF, scaled per net by factors of the router's usage,
fitted on R08 alone, and read back with read_spef. The figures are those of the project's layer RC
check, with its estimate step patched.

==========  ==============  ==============  ==============  ==============  ==============
Databases   Estimate        Lane, before    Lane, attempt   Top, before     Top, attempt
==========  ==============  ==============  ==============  ==============  ==============
R09         placement       +1.5%, 76.2%    +0.2%, 85.4%    +1.8%, 64.0%    -0.4%, 81.6%
R09         global route    +1.2%, 58.7%    +1.1%, 83.6%    +1.2%, 57.2%    +0.2%, 76.7%
R08         placement       +1.9%, 73.1%    +0.5%, 83.0%    +2.2%, 65.3%    -0.1%, 81.6%
R08         global route    +2.5%, 60.7%    +1.5%, 81.7%    +1.6%, 55.4%    +0.6%, 76.0%
==========  ==============  ==============  ==============  ==============  ==============

The hypothesis held: the share rose by 9 to 25 points on data the factors were not fitted on, every
total stayed within 1.5%, and the target was still missed at both levels. The worst remaining class
is a bus: a 100 um M4 sensor-input net with wires on both sides over 97% of its length, where the
router showed 17% track usage, was estimated at 15.1 fF against 24.4 fF extracted.

On R08's global-route database the attempt moved the top's worst setup slack from +61.9 ps to
+102.2 ps against +83.3 ps extracted, so its timing error turned optimistic (mean endpoint error
+3.7 ps before, +9.5 ps after), against a 25 ps stage margin. The lane's mean absolute endpoint error
fell from 10.6 to 6.2 ps. The attempt costs about 8 minutes at the top's placement (a trial global
route and the per-net step) and 4 minutes at its global route, on 4 threads.

4. Outcome
==========

The attempt is not in the flow: it misses the target, and at the top it makes the global-route
stage's timing optimistic. The layer RC share stays in signoff/pending as missed after three
attempts, with this run's best figures (lane 85.4% and 83.6%, top 81.6% and 76.7%) and its cause:
coupling to wires on adjacent tracks, which only the detailed router's track assignment decides. A
single detailed-route pass on the lane reached 99.4% within 15% in 7.7 minutes, but that is a route,
not an estimate.

5. Not done
===========

- No rebuild or sign-off with the attempt; the placement figures were measured on the global-route
  database's routes, not on the placed database.
- The factors are fitted to this design.
