# ---------------------------------------------------------------------------
# test_clock_report.py : flat clock skew and SRAM schedule check
# ---------------------------------------------------------------------------
from conftest import flat_design, require_built, run, verdict

TCLSH = ["tclsh", "scripts/clock_report.tcl"]

# Top registers around 460 ps, one lane's registers behind its pin, a frame queue 80 ps early and
# a line buffer 55 ps late, at both corners
GOOD = {
    "SS": [("clk_core", "register", "u_regs.a$_DFF_P_/CLK", 440.0),
           ("clk_core", "register", "u_regs.b$_DFF_P_/CLK", 480.0),
           ("clk_core", "register", "u_lane0/u_coder.c$_DFF_P_/CLK", 450.0),
           ("clk_core", "register", "u_lane0/u_coder.d$_DFF_P_/CLK", 470.0),
           ("clk_core", "sram:fakeram7_256x256", "g_stream[0].u_frame_builder.u_queue.u_ram/clk", 380.0),
           ("clk_core", "sram:fakeram7_2048x39", "u_lane0/u_line_buffer.u_ram/clk", 515.0),
           ("hclk", "register", "u_ahb_bridge.e$_DFF_P_/CLK", 95.0)],
    "FF": [("clk_core", "register", "u_regs.a$_DFF_P_/CLK", 240.0),
           ("clk_core", "register", "u_regs.b$_DFF_P_/CLK", 260.0),
           ("clk_core", "register", "u_lane0/u_coder.c$_DFF_P_/CLK", 245.0),
           ("clk_core", "register", "u_lane0/u_coder.d$_DFF_P_/CLK", 255.0),
           ("clk_core", "sram:fakeram7_256x256", "g_stream[0].u_frame_builder.u_queue.u_ram/clk", 210.0),
           ("clk_core", "sram:fakeram7_2048x39", "u_lane0/u_line_buffer.u_ram/clk", 280.0),
           ("hclk", "register", "u_ahb_bridge.e$_DFF_P_/CLK", 50.0)],
}


def write_arrivals(folder, arrivals, extra="", spares="spare 0"):
    folder.mkdir(parents=True, exist_ok=True)
    for corner, rows in arrivals.items():
        lines = [spares] if spares else []
        lines += ["period clk_core 1250.0", "period hclk 5000.0"]
        lines += [f"{corner} {clock} {kind} {{{pin}}} {time}" for clock, kind, pin, time in rows]
        (folder / f"arrivals.{corner}").write_text("\n".join(lines) + "\n" + extra)


def judge(folder):
    return run(TCLSH, {"CHECK_OUT": str(folder), "CLOCK_ARRIVALS_READY": "1"})


def test_fails_without_database(tmp_path):
    result = run(TCLSH, {"CHECK_STAGE": "final", "CHECK_BUILD": str(tmp_path), "CHECK_OUT": str(tmp_path / "out")})
    assert verdict(result, "clock_skew") == ("FAIL", "n/a")
    assert "the sessions of SS FF failed" in result.stdout
    assert "missing" in (tmp_path / "out" / "SS.log").read_text()
    assert result.returncode != 0


def test_passes_within_skew_and_schedule(tmp_path):
    write_arrivals(tmp_path, GOOD)
    result = judge(tmp_path)
    state, figure = verdict(result, "clock_skew")
    assert state == "PASS" and figure.startswith("40.0 ps flat register skew of clk_core at SS"), result.stdout
    assert "note: 0 spare flops (spare_*) left out" in result.stdout
    assert result.returncode == 0


def test_fails_on_late_register(tmp_path):
    late = dict(GOOD, SS=GOOD["SS"] + [("clk_core", "register", "u_regs.late$_DFF_P_/CLK", 540.0)])
    write_arrivals(tmp_path, late)
    result = judge(tmp_path)
    state, figure = verdict(result, "clock_skew")
    assert state == "FAIL" and figure.startswith("100.0 ps flat register skew of clk_core at SS"), result.stdout
    assert result.returncode != 0


def test_fails_on_sram_off_schedule(tmp_path):
    moved = {corner: [(clock, kind, pin, time + 60.0 if kind == "sram:fakeram7_256x256" else time)
                      for clock, kind, pin, time in rows] for corner, rows in GOOD.items()}
    write_arrivals(tmp_path, moved)
    result = judge(tmp_path)
    state, figure = verdict(result, "clock_skew")
    assert state == "FAIL" and "off schedule: g_stream[0].u_frame_builder.u_queue.u_ram at SS" in figure, result.stdout
    assert result.returncode != 0


def test_fails_on_unparsed_line(tmp_path):
    write_arrivals(tmp_path, GOOD, extra="SS clk_core register\n")
    result = judge(tmp_path)
    assert verdict(result, "clock_skew") == ("FAIL", "n/a")
    assert "unparsed line" in result.stdout
    assert result.returncode != 0


def test_fails_on_unclocked_line(tmp_path):
    write_arrivals(tmp_path, GOOD, extra="unclocked {u_regs.count$_DFF_P_/CLK}\n")
    result = judge(tmp_path)
    state, figure = verdict(result, "clock_skew")
    assert state == "FAIL" and figure.endswith("; 2 unclocked: u_regs.count$_DFF_P_/CLK at SS, "
                                               "u_regs.count$_DFF_P_/CLK at FF"), result.stdout
    assert result.returncode != 0


def test_fails_without_spare_count(tmp_path):
    write_arrivals(tmp_path, GOOD, spares="")
    result = judge(tmp_path)
    assert verdict(result, "clock_skew") == ("FAIL", "n/a")
    assert "no spare flop count" in result.stdout
    assert result.returncode != 0


# Both levels timed from their netlists, with a tied-low flop at the top and in each lane
def measure(folder, flop_name):
    require_built("build/tech/tech.tcl")
    return run(TCLSH, flat_design(folder, flop_name))


def test_passes_with_spare_flops(tmp_path):
    result = measure(tmp_path, "spare_00_dff0")
    assert verdict(result, "clock_skew")[0] == "PASS", result.stdout
    assert "note: 5 spare flops (spare_*) left out: clock tied low until a metal-only change uses them" \
        in result.stdout
    assert result.returncode == 0


def test_fails_on_unclocked_flop(tmp_path):
    result = measure(tmp_path, "u_regs.spare_00_dff0")
    state, figure = verdict(result, "clock_skew")
    assert state == "FAIL" and figure.endswith("; 2 unclocked: u_regs.spare_00_dff0/CLK at SS, "
                                               "u_regs.spare_00_dff0/CLK at FF"), result.stdout
    assert "note: 4 spare flops" in result.stdout
    assert result.returncode != 0
