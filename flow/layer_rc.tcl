# ---------------------------------------------------------------------------
# layer_rc.tcl : wire RC for placement and route estimates
# ---------------------------------------------------------------------------
source build/tech/layer_rc.tcl

# ===========================================================================
# Signal layers fitted to extraction
# ===========================================================================
# Capacitance per um fitted to OpenRCX on the routed lane of run R08. M2 is lowered for the pin
# stubs that the global-route estimate carries to each cell's centre, and M5 for its sparse wires,
# which see little coupling. Resistance stays at the kit's values.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.130
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.150
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.182
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.085
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.168

# ===========================================================================
# Clock wires
# ===========================================================================
# Capacitance per routed um of the clock nets in run R08's extraction (0.142 fF in the lane, 0.151
# at the top). The resistance is M5's: the extracted 55 ohm per routed um counts the pin stubs on
# M2 and M3 and the vias, which carry little of the load, and it put the estimated insertion delay
# 5 to 10% above the extracted one.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.142
