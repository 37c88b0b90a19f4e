# ---------------------------------------------------------------------------
# test_eco_scripts.py : the ECO stage's own checks on small inputs, good and bad
# ---------------------------------------------------------------------------
# eco/netlist_read.py stops when no net carries a decode that the patch needs; eco/splice.py stops
# when a changed net was not routed. Each is run on a good input, which passes, and on a bad one.
import sys

from conftest import ROOT, require_built, run

PYTHON = sys.executable
REGISTERS = ["busy", "access_write"] + [f"access_address[{bit}]" for bit in range(10)]


def flop(name):
    register = name.replace("[", "").replace("]", "")
    return (f" SDFHx1_ASAP7_75t_R \\u_regs.{name}$_DFF_P_  (.CLK(clk), .D(d_{register}), .SE(se), .SI(si),\n"
            f"    .QN(q_{register}));\n")


def gate(cell, name, pins):
    text = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    return f" {cell} {name} ({text});\n"


def decode_netlist(drop_read_not_id=False):
    """Access registers and the six decodes of eco/netlist_read.py from kit cells (QN is the
    complement of each register)."""
    body = "".join(flop(name) for name in REGISTERS)
    true = {"busy": "busy", "access_write": "write"}
    for name in REGISTERS:
        register = name.replace("[", "").replace("]", "")
        net = true.get(name, register.replace("access_address", "a"))
        body += gate("INVx1_ASAP7_75t_R", f"inv_{register}", {"A": f"q_{register}", "Y": net})
    q = lambda bit: f"q_access_address{bit}"
    # Stream block: a[9:6] = 1, a[5] = 0
    body += gate("AND4x1_ASAP7_75t_R", "hit_low", {"A": q(9), "B": q(8), "C": q(7), "D": q(5), "Y": "hit_low"})
    body += gate("AND4x1_ASAP7_75t_R", "write0", {"A": "busy", "B": "write", "C": "a6", "D": q(4), "Y": "write0"})
    body += gate("AND4x1_ASAP7_75t_R", "write1", {"A": "busy", "B": "write", "C": "a6", "D": "a4", "Y": "write1"})
    body += gate("NAND2x1_ASAP7_75t_R", "n_write0", {"A": "write0", "B": "hit_low", "Y": "n_stream_write_0"})
    body += gate("NAND2x1_ASAP7_75t_R", "n_write1", {"A": "write1", "B": "hit_low", "Y": "n_stream_write_1"})
    body += gate("AND4x1_ASAP7_75t_R", "offset11", {"A": "a3", "B": q(2), "C": "a1", "D": "a0", "Y": "offset11"})
    body += gate("AND4x1_ASAP7_75t_R", "offset12", {"A": "a3", "B": "a2", "C": q(1), "D": q(0), "Y": "offset12"})
    body += gate("INVx1_ASAP7_75t_R", "n_offset11", {"A": "offset11", "Y": "n_offset_sent"})
    body += gate("INVx1_ASAP7_75t_R", "n_offset12", {"A": "offset12", "Y": "n_offset_aborted"})
    body += gate("NAND2x1_ASAP7_75t_R", "n_read", {"A": "busy", "B": "q_access_write", "Y": "n_read"})
    body += gate("OR4x1_ASAP7_75t_R", "any_a", {"A": "a0", "B": "a1", "C": "a2", "D": "a3", "Y": "any_a"})
    body += gate("OR4x1_ASAP7_75t_R", "any_b", {"A": "a4", "B": "a5", "C": "a6", "D": "a7", "Y": "any_b"})
    body += gate("OR4x1_ASAP7_75t_R", "any_c", {"A": "a8", "B": "a9", "C": "any_a", "D": "any_b", "Y": "not_id"})
    body += gate("INVx1_ASAP7_75t_R", "read", {"A": "n_read", "Y": "read"})
    if not drop_read_not_id:
        body += gate("AND2x2_ASAP7_75t_R", "read_not_id", {"A": "read", "B": "not_id", "Y": "read_not_id"})
    return "module ctb_top (clk, se, si);\n input clk;\n input se;\n input si;\n" + body + "endmodule\n"


def netlist_read(folder, text):
    netlist = folder / "final.v"
    netlist.write_text(text)
    return run([PYTHON, "eco/netlist_read.py", "--netlist", str(netlist), "--report", str(folder / "read.txt"),
                "--tcl", str(folder / "decode.tcl")])


def test_netlist_read_finds_decodes(tmp_path):
    require_built("build/tech/tech.json")
    result = netlist_read(tmp_path, decode_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    tcl = (tmp_path / "decode.tcl").read_text()
    for key, net in [("n_stream_write_0", "n_stream_write_0"), ("n_stream_write_1", "n_stream_write_1"),
                     ("n_offset_sent", "n_offset_sent"), ("n_offset_aborted", "n_offset_aborted"),
                     ("n_read", "n_read"), ("read_not_id", "read_not_id")]:
        line = [entry for entry in tcl.splitlines() if entry.startswith(f"set decode({key})")]
        assert line and net in line[0], tcl


def test_netlist_read_fails_without_a_decode(tmp_path):
    require_built("build/tech/tech.json")
    result = netlist_read(tmp_path, decode_netlist(drop_read_not_id=True))
    assert result.returncode != 0
    assert "no net carries read_not_id" in result.stdout + result.stderr


DEF_HEAD = "VERSION 5.8 ;\nDESIGN ctb_top ;\n"


def def_text(nets):
    body = "\n".join(f"    - {name} ( u{index} A ) ( u{index} Y ) + USE SIGNAL{routing} ;"
                     for index, (name, routing) in enumerate(nets))
    return DEF_HEAD + f"NETS {len(nets)} ;\n{body}\nEND NETS\nEND DESIGN\n"


def splice(folder, patched, routed, changed):
    for name, text in (("patched.def", patched), ("routed.def", routed)):
        (folder / name).write_text(text)
    (folder / "changed.txt").write_text("\n".join(changed) + "\n")
    return run([PYTHON, "eco/splice.py", "--patched", str(folder / "patched.def"), "--routed",
                str(folder / "routed.def"), "--changed", str(folder / "changed.txt"), "--out", str(folder / "out.def")])


def test_splice_takes_changed_wiring(tmp_path):
    held = "\n      + ROUTED M2 ( 0 0 ) ( 100 * )"
    new = "\n      + ROUTED M3 ( 0 0 ) ( * 100 )"
    result = splice(tmp_path, def_text([("held", held), ("changed", "")]), def_text([("held", ""), ("changed", new)]),
                    ["changed"])
    assert result.returncode == 0, result.stdout + result.stderr
    out = (tmp_path / "out.def").read_text()
    assert "ROUTED M2 ( 0 0 ) ( 100 * )" in out and "ROUTED M3 ( 0 0 ) ( * 100 )" in out


def test_splice_fails_on_an_unrouted_net(tmp_path):
    held = "\n      + ROUTED M2 ( 0 0 ) ( 100 * )"
    result = splice(tmp_path, def_text([("held", held), ("changed", "")]), def_text([("held", ""), ("changed", "")]),
                    ["changed"])
    assert result.returncode != 0
    assert "has no wiring" in result.stdout + result.stderr


def test_splice_fails_on_wiring_of_a_held_net(tmp_path):
    wire = "\n      + ROUTED M2 ( 0 0 ) ( 100 * )"
    result = splice(tmp_path, def_text([("held", wire), ("changed", "")]), def_text([("held", wire), ("changed", wire)]),
                    ["changed"])
    assert result.returncode != 0
    assert "not changed nets" in result.stdout + result.stderr
