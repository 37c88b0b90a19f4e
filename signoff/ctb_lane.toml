# -----------------------------------------------------------------------------
# ctb_lane.toml : sign-off configuration of the coder lane block
# -----------------------------------------------------------------------------
include = "signoff/ctb_lane.limits.toml"
design  = "designs/ctb_lane.json"

[files]
synth = "build/ctb_lane/synth.v"
odb   = "build/ctb_lane/final.odb"
gds   = "build/ctb_lane/final.gds"

# ---------------------------------------------------------------------------
# Port budgets of the lane
# ---------------------------------------------------------------------------
# The top registers every lane port on its side (channel registers), so the 1,250 ps period is split
# 600 ps outside the lane and 650 ps inside it, less uncertainty and setup.
[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10
against  = "mean"

# Scan shift: the tester's budget, as at the top
[[timing.port]]
name     = "*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10
against  = "mean"

[[mode]]
name = "func"
sdc  = ["constraints/ctb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctb_lane.shift.sdc"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The frame queue stands in the top's RTL that the bench builds around the lane
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The lane's own bench: rows of different lengths, px_valid gaps, cw_ready back-pressure, resets
[[extra_bench]]
top      = "ctb_lane_tb"
files    = ["tb/ctb_lane_tb.sv"]
plusargs = ["+test=lane_rows", "+test=lane_gaps", "+test=lane_images", "+test=lane_reset"]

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
names  = ["test_mode"]
reason = "the lane takes its reset synchronous from the top, whose synchroniser uses test_mode; the port keeps the lane's scan interface whole"
