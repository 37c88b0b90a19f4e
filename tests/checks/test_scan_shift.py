# ---------------------------------------------------------------------------
# test_scan_shift.py : scan shift check on a four-flop chain
# ---------------------------------------------------------------------------
import pytest

from conftest import run, verdict

# Four SDFH flops in one chain; SECOND names the net at the scan input of the third flop, and q0
# leaves the second flop out of the chain. TIED adds flops off the chain whose pins a tie cell holds
# low.
NETLIST = """
module chain_top (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire q0, q1, q2, q3;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(SECOND), .QN(q2));
  SDFHx2_ASAP7_75t_R f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R out (.A(q3), .Y(scan_out[0]));
TIED
endmodule
"""

TIE = "  wire low;\n  TIELOx1_ASAP7_75t_R tie (.L(low));\n"
TIED_FLOP = "  SDFHx1_ASAP7_75t_R {} (.CLK(low), .D(low), .SE(low), .SI(low), .QN({}));\n"


def check(folder, second_input, cells, tied=(), output=""):
    netlist = folder / "chain_top.v"
    flops = TIE + "".join(TIED_FLOP.format(name, output) for name in tied) if tied else ""
    netlist.write_text(NETLIST.replace("SECOND", second_input).replace("TIED", flops))
    return run(["python3", "scripts/scan_shift_sim.py", "--netlist", str(netlist), "--top", "chain_top",
                "--chain", "scan_in[0]:scan_out[0]:4:0", "--models", "--cells", cells, "--out", str(folder / "out")])


def test_passes_on_whole_chain(tmp_path, cells):
    result = check(tmp_path, "q1", cells)
    assert verdict(result, "scan_shift") == ("PASS", "0 of 1 chains failed, 0 mismatches, 0 flops on no chain"), \
        result.stdout
    assert result.returncode == 0


def test_fails_on_short_chain(tmp_path, cells):
    result = check(tmp_path, "q0", cells)
    state, figure = verdict(result, "scan_shift")
    assert state == "FAIL" and figure.startswith("1 of 1 chains failed"), result.stdout
    assert result.returncode != 0


def test_fails_without_chain_report(tmp_path, cells):
    result = run(["python3", "scripts/scan_shift_sim.py", "--level", "ctb_lane", "--lane-report",
                  str(tmp_path / "place.log"), "--cells", cells, "--out", str(tmp_path / "out")])
    assert verdict(result, "scan_shift") == ("FAIL", "n/a")
    assert "missing chain report" in result.stdout
    assert result.returncode != 0


def test_passes_with_spare_flops(tmp_path, cells):
    result = check(tmp_path, "q1", cells, ["spare_00_dff0", "spare_00_dff1"])
    assert verdict(result, "scan_shift") == ("PASS", "0 of 1 chains failed, 0 mismatches, 0 flops on no chain"), \
        result.stdout
    assert "note: 2 spare flops (spare_*) left out: on no chain, clock tied low until a metal-only change uses them" \
        in result.stdout
    assert result.returncode == 0


# Named below the level's top, or with its output on a net, the tied flop is one that the chains miss
@pytest.mark.parametrize("name, output", [("\\u_regs.spare_00_dff0 ", ""), ("spare_00_dff0", "spare_q")],
                         ids=["not_spare", "spare_in_use"])
def test_fails_on_unclocked_flop(tmp_path, cells, name, output):
    result = check(tmp_path, "q1", cells, [name], output)
    assert verdict(result, "scan_shift") == ("FAIL", "0 of 1 chains failed, 0 mismatches, 1 flops on no chain"), \
        result.stdout
    assert "note: 0 spare flops" in result.stdout
    assert "scan_shift: 5 flops in the netlists, 4 on the chains" in result.stdout
    assert result.returncode != 0
