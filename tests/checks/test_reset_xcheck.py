# ---------------------------------------------------------------------------
# test_reset_xcheck.py : four-state reset check on stand-ins and netlists
# ---------------------------------------------------------------------------
import re

from conftest import ROOT, require_built, run, verdict

# A stand-in with the ports of ctb_top; sen0_ready comes from a register that the reset clears, or
# from one that only holds its value
STAND_IN = """
module ctb_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sen0_valid,
  output logic        sen0_ready,
  input  logic [31:0] sen0_data,
  input  logic [3:0]  sen0_keep,
  input  logic        sen0_frame_start,
  input  logic        sen0_frame_end,
  input  logic        sen0_line_end,
  input  logic        sen0_crc_error,
  input  logic        sen1_valid,
  output logic        sen1_ready,
  input  logic [31:0] sen1_data,
  input  logic [3:0]  sen1_keep,
  input  logic        sen1_frame_start,
  input  logic        sen1_frame_end,
  input  logic        sen1_line_end,
  input  logic        sen1_crc_error,
  output logic        mac_tvalid,
  input  logic        mac_tready,
  output logic [63:0] mac_tdata,
  output logic [7:0]  mac_tkeep,
  output logic        mac_tlast,
  input  logic [31:0] ptp_time_ns,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  logic ready;

  always_ff @(posedge clk_core)
    ready <= RESET_TERM;

  assign sen0_ready   = ready;
  assign sen1_ready   = 1'b0;
  assign mac_tvalid   = 1'b0;
  assign mac_tdata    = 64'h0;
  assign mac_tkeep    = 8'hff;
  assign mac_tlast    = 1'b0;
  assign ahb_readyout = 1'b1;
  assign ahb_resp     = 1'b0;
  assign ahb_rdata    = 32'h0;
  assign scan_out     = 16'h0;
endmodule
"""


def check(folder, reset_term, cells):
    source = folder / "ctb_top.sv"
    source.write_text(STAND_IN.replace("RESET_TERM", reset_term))
    return run(["python3", "scripts/reset_xcheck.py", "--sources", str(source), "--models", "--cells", cells,
                "--out", str(folder / "out")])


def test_passes_with_reset(tmp_path, cells):
    result = check(tmp_path, "rst_core_n & ~ready", cells)
    assert verdict(result, "reset_xcheck") == ("PASS", "0 unknown samples"), result.stdout
    assert "as written" in result.stdout
    assert result.returncode == 0


def test_fails_on_register_without_reset(tmp_path, cells):
    result = check(tmp_path, "ready", cells)
    state, figure = verdict(result, "reset_xcheck")
    assert state == "FAIL" and figure != "n/a" and int(figure.split()[0]) > 0, result.stdout
    assert "XCHECK unknown sen0_ready" in result.stdout
    assert result.returncode != 0


# ===========================================================================
# Netlists
# ===========================================================================
# A stand-in lane netlist and its RTL: ready and parity have a reset, pixel has none, and one spare
# flop has its clock tied low and its output open. Each case edits the netlist as written.
LANE_RTL = "tests/cases/reset_xcheck_lane.sv"
LANE_NETLIST = ROOT / "tests/cases/reset_xcheck_lane.v"
BYPASS = (".D(parity_next)", ".D(parity_toggle)")


def check_netlist(folder, cells, edits=()):
    text = LANE_NETLIST.read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    netlist = folder / "ctb_lane.v"
    netlist.write_text(text)
    return run(["python3", "scripts/reset_xcheck.py", "--level", "ctb_lane", "--netlist", str(netlist),
                "--sources", LANE_RTL, "--models", "--cells", cells, "--out", str(folder / "out")])


def test_netlist_passes_with_spare_left_out(tmp_path, cells):
    result = check_netlist(tmp_path, cells)
    assert verdict(result, "reset_xcheck_ctb_lane") == (
        "PASS", "0 of 2 registers without reset (0 unknown in four states), 0 unknown control samples"), result.stdout
    assert "4 flops: 2 reset in the RTL, 1 without reset in the RTL, 0 not found in the RTL" in result.stdout
    assert "left out 1 spare flops (instances named spare_*)" in result.stdout
    assert result.returncode == 0


def test_netlist_fails_with_reset_bypassed(tmp_path, cells):
    result = check_netlist(tmp_path, cells, [BYPASS])
    state, figure = verdict(result, "reset_xcheck_ctb_lane")
    assert state == "FAIL" and figure.startswith("1 of 2 registers without reset"), result.stdout
    assert "unknown register parity$_SDFF_PN0_ (reset): NO RESET: its D input is not constant" in result.stdout
    assert result.returncode != 0


# A register renamed spare_* keeps its clock, so the exclusion does not take it
def test_netlist_fails_on_register_named_spare(tmp_path, cells):
    result = check_netlist(tmp_path, cells, [BYPASS, ("\\parity$_SDFF_PN0_ ", "spare_01_dff_0 ")])
    state, figure = verdict(result, "reset_xcheck_ctb_lane")
    assert state == "FAIL" and figure.startswith("1 of 2 registers without reset"), result.stdout
    assert "spare_01_dff_0 is held as a register: its clock pin is on clk_core" in result.stdout
    assert "unknown register spare_01_dff_0 (unmatched): NO RESET" in result.stdout
    assert result.returncode != 0


def test_netlist_fails_on_spare_that_drives(tmp_path, cells):
    result = check_netlist(tmp_path, cells, [(".QN(),", ".QN(scan_out[1]),"), (" assign scan_out[1] = low;\n", "")])
    state, figure = verdict(result, "reset_xcheck_ctb_lane")
    assert state == "FAIL" and figure.startswith("1 of 3 registers without reset"), result.stdout
    assert "spare_00_dff_0 is held as a register: its output drives scan_out[1]" in result.stdout
    assert "NO RESET: the first reset edge did not reach its clock pin" in result.stdout
    assert result.returncode != 0


def test_netlist_fails_without_netlist(tmp_path, cells):
    result = run(["python3", "scripts/reset_xcheck.py", "--level", "ctb_lane", "--stage", "missing",
                  "--cells", cells, "--out", str(tmp_path / "out")])
    assert verdict(result, "reset_xcheck_ctb_lane") == ("FAIL", "n/a")
    assert "missing netlist or model build/ctb_lane/missing.v" in result.stdout
    assert result.returncode != 0


# The lane's placed netlist, and a copy in which one flop with reset takes its D input from its own
# output, so the reset no longer reaches it
LANE_PLACED = "build/ctb_lane/place.v"
COLUMN_FLOP = "\\u_window.column[1]$_SDFFE_PN0P_ "


def test_lane_placed_netlist_passes(tmp_path, cells):
    require_built(LANE_PLACED)
    result = run(["python3", "scripts/reset_xcheck.py", "--level", "ctb_lane", "--stage", "place",
                  "--cells", cells, "--out", str(tmp_path / "out")])
    state, figure = verdict(result, "reset_xcheck_ctb_lane")
    assert state == "PASS" and figure.startswith("0 of "), result.stdout
    assert result.returncode == 0


def test_lane_placed_netlist_fails_without_one_reset(tmp_path, cells):
    require_built(LANE_PLACED)
    text = (ROOT / LANE_PLACED).read_text()
    start = text.index(COLUMN_FLOP)
    end = text.index(";", start)
    flop = text[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", flop).group(1)
    netlist = tmp_path / "place.v"
    netlist.write_text(text[:start] + re.sub(r"\.D\([^()]*\)", f".D({output})", flop) + text[end:])
    result = run(["python3", "scripts/reset_xcheck.py", "--level", "ctb_lane", "--netlist", str(netlist),
                  "--cells", cells, "--out", str(tmp_path / "out")])
    state, figure = verdict(result, "reset_xcheck_ctb_lane")
    assert state == "FAIL" and figure.startswith("1 of "), result.stdout
    assert "unknown register u_window.column[1]$_SDFFE_PN0P_ (reset): NO RESET" in result.stdout
    assert result.returncode != 0
