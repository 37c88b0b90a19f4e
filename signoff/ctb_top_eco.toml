# -----------------------------------------------------------------------------
# ctb_top_eco.toml : sign-off configuration of the top level after its metal-only change (release 1.3)
# -----------------------------------------------------------------------------
# The design is the patched copy that make lays under build/eco/src (make eco-src); the layout is release
# 1.1's routed top with spare cells rewired (make eco). The lane is release 1.1's, unchanged.
include = "signoff/ctb_top_eco.limits.toml"
design  = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/build/ctb_top/synth.v"
odb   = "build/ctb_top_eco/final.odb"
gds   = "build/ctb_top_eco/final.gds"

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------
# Against release 1.1's final top as make builds it, which the ECO stage first compares with the
# committed base digest: the same cells in the same places (fill too), the same pins, pin order,
# outline and clock tree, and no wire or via changed on the layers above the highest that the patch
# routes on.
[frozen]
start  = "build/ctb_top/final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "releases 1.2 and 1.3 change the function by rewiring spare cells on M1 to M5 only"

# ---------------------------------------------------------------------------
# Scan ports in functional mode
# ---------------------------------------------------------------------------
# scan_out shows each chain's last flop and scan_in reaches the first flop's scan input, so both keep
# the core clock's port budget in functional mode and no port is left unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[mode]]
name = "func"
sdc  = ["constraints/ctb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctb_top.shift.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ctb_lane"
lef  = "build/ctb_lane/views/ctb_lane.lef"
gds  = "build/ctb_lane/final.gds"
lib  = { slow = "build/ctb_lane/views/ctb_lane_SS.lib", typical = "build/ctb_lane/views/ctb_lane_TT.lib", fast = "build/ctb_lane/views/ctb_lane_FF.lib" }

# ---------------------------------------------------------------------------
# Netlist rules
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, by the flow's scan script"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only ahb_trans[1] is read"

[[allow]]
what   = "constant_output"
names  = ["mac_tkeep"]
reason = "every beat of a frame is full (specification, section 4.3)"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous resets at the ports, synchronised in ctb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.xfer_request"]
reason = "request of the four-phase handshake, into the register file's ctb_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_acknowledge", "u_regs.xfer_available"]
reason = "acknowledge and availability of the four-phase handshake, into the bridge's ctb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.xfer_address", "u_ahb_bridge.xfer_write", "u_ahb_bridge.xfer_wdata", "u_regs.xfer_rdata"]
reason = "held while the request or acknowledge is high, and taken only after its synchronised edge"
