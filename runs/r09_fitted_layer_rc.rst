.. ---------------------------------------------------------------------------
.. r09_fitted_layer_rc.rst : run R09, layer values fitted to extraction
.. ---------------------------------------------------------------------------

====================================
R09: layer values fitted to OpenRCX
====================================

Run R09 tried the layer values fitted on R08's lane (run R08, section 5) in a full rebuild of both
levels. It ran in a separate checkout and build folder, on commit 076328a with the bench of commit
8227443, and with flow/layer_rc.tcl changed as below. The change is not in the flow: the run
met the layer RC totals but missed flat hold, and the top's sign-off run was not completed.

1. Change
=========

The clock line of flow/layer_rc.tcl was replaced by these lines:

::

  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.130
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.150
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.182
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.085
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.168
  set_wire_rc -clock  -resistance 1.93005E-02 -capacitance 0.142

M2 is lowered for the pin stubs that the global-route estimate carries to each cell centre. M5 is
lowered because its sparse wires see little coupling. M4 keeps its routed value, since the lane has
too little M4 to fit it.

2. Figures
==========

The following table compares the stage figures with those of R08 (setup at SS, hold at FF, in ps).

==============  ==============  ==============  ==============  ==============
Stage           Lane R08        Lane R09        Top R08         Top R09
==============  ==============  ==============  ==============  ==============
Placement       +143.2          +198.0          +111.4          +117.2
Clock tree      +77.7           +59.7           +59.3, +13.5    +63.6, +14.0
Global route    +81.7           +80.0           +52.9, +10.4    +27.1, +5.3
Route           +96.6, +7.7     +64.7, +8.3     +83.3, +3.6     +85.2, +7.5
==============  ==============  ==============  ==============  ==============

Every stage met its margin, the top's global route by 2.1 ps. The lane gave SIGNOFF PASS (setup
+53.7 ps at SS, hold +8.3 ps at FF); the top's sign-off run was stopped before its end. The
project's checks on the final databases gave:

=====================  ==========================================================
Check                  R09
=====================  ==========================================================
Layer RC               lane placement +1.5% and 76.2%, global route +1.2% and
                       58.7%; top placement +1.8% and 64.0%, global route +1.2%
                       and 57.2%
Flat timing            setup +98.5 ps, hold -5.5 ps at SS (sen1_data[0] to the
                       unpacker's input register), FAIL
Utilization, SLVT      52.1% (lane box 66.9%), 2.3%
Clock skew             108.2 ps at SS, FAIL
Scan shift, reset      pass
=====================  ==========================================================

Every wire capacitance total now lies within 5%; the share of long nets within 15% is unchanged in
substance. The flat hold miss lies on a sensor input, whose budget counts from the registers' mean
clock arrival. In the flat design that mean includes the lanes' registers (310.3 to 349.6 ps at SS),
which are clocked up to 100 ps before the top's, so the input's hold reads worse flat than at the top
alone. The top's registers came 26 ps later than in R08 (370.3 to 410.9 ps against 344.7 to 381.5),
because the tree stage balanced them to the lanes on the new, lower clock wire estimates. The top's own
hold on that path was not read, since its sign-off run was stopped.

3. Not done
===========

- The top's sign-off run and the hand-off views of R09.
- A hold margin on the top's input ports, or clock arrivals of the lanes closer to the top's, either
  of which would keep flat hold on those inputs. The fitted values go into the flow only with one of
  them.
