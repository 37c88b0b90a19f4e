# write_cases.py : writes the hand-designed test case files of tests/checks/test_integration_tables.py (generator; the files beside it are its output)
from pathlib import Path
root = Path(__file__).resolve().parent
corners = {
  "SS": dict(top=(400.0, 440.0), lanes=(410.0, 420.0, 430.0, 450.0), hclk=(90.0, 94.0), queues=(370.0, 330.0),
             srams=(490.0, 480.0), pin_clk=405.0, pin_hclk=80.0, sharp=(392.0, 70.0), lib_clk=(385.0, 437.0), lib_hclk=(78.0, 82.0)),
  "TT": dict(top=(300.0, 330.0), lanes=(305.0, 310.0, 315.0, 335.0), hclk=(65.0, 68.0), queues=(260.0, 230.0),
             srams=(350.0, 345.0), pin_clk=305.0, pin_hclk=58.5, sharp=(297.5, 52.0), lib_clk=(290.0, 325.0), lib_hclk=(57.0, 60.0)),
  "FF": dict(top=(230.0, 250.0), lanes=(232.0, 236.0, 240.0, 252.0), hclk=(48.0, 51.0), queues=(200.0, 180.0),
             srams=(270.0, 268.0), pin_clk=233.0, pin_hclk=43.5, sharp=(228.5, 40.0), lib_clk=(223.0, 245.0), lib_hclk=(42.0, 45.0)),
}
def arrivals(corner, c):
    lines = ["spare 2", "period clk_core 1250.000000", "period hclk 5000.000000"]
    lines.append(f"{corner} clk_core register {{u_regs.slot[0]$_DFF_P_/CLK}} {c['top'][0]}")
    lines.append(f"{corner} clk_core register u_frame_arbiter.grant/CLK {c['top'][1]}")
    for lane, time in enumerate(c["lanes"]):
        lines.append(f"{corner} clk_core register {{u_lane{lane}/u_coder.error[3]$_DFF_P_/CLK}} {time}")
    lines.append(f"{corner} clk_core sram:fakeram7_256x256 {{g_stream[0].u_frame_builder.u_queue.u_ram/clk}} {c['queues'][0]}")
    lines.append(f"{corner} clk_core sram:fakeram7_256x256 {{g_stream[1].u_frame_builder.u_queue.u_ram/clk}} {c['queues'][1]}")
    lines.append(f"{corner} clk_core sram:fakeram7_2048x39 u_lane0/u_line_buffer.u_ram/clk {c['srams'][0]}")
    lines.append(f"{corner} clk_core sram:fakeregfile_128x64 u_lane1/u_context_table.u_regfile/clk {c['srams'][1]}")
    lines.append(f"{corner} hclk register {{u_ahb_bridge.xfer_address[5]$_DFFE_PP_/CLK}} {c['hclk'][0]}")
    lines.append(f"{corner} hclk register u_ahb_reset.u_sync.stage1/CLK {c['hclk'][1]}")
    return "\n".join(lines) + "\n"
def report(corners_):
    out = ["Flat clock arrivals, midway between early and late, ps", ""]
    out.append("%-6s %-9s %-26s %9s %9s %9s %8s %6s" % ("clock", "corner", "pins", "min_ps", "mean_ps", "max_ps", "skew_ps", "count"))
    for corner in ("SS", "FF"):
        c = corners_[corner]
        groups = [("ctb_top registers", list(c["top"]))] + [(f"u_lane{i} registers", [t]) for i, t in enumerate(c["lanes"])]
        groups.append(("all registers, flat", list(c["top"]) + list(c["lanes"])))
        for name, values in groups:
            out.append("%-6s %-9s %-26s %9.1f %9.1f %9.1f %8.1f %6d" % ("clk_core", corner, name, min(values), sum(values) / len(values), max(values), max(values) - min(values), len(values)))
        for name in ("ctb_top registers", "all registers, flat"):
            values = list(c["hclk"])
            out.append("%-6s %-9s %-26s %9.1f %9.1f %9.1f %8.1f %6d" % ("hclk", corner, name, min(values), sum(values) / len(values), max(values), max(values) - min(values), len(values)))
    out += ["", "note: 2 spare flops (spare_*) left out: clock tied low until a metal-only change uses them"]
    return "\n".join(out) + "\n"
def lib(corner, c):
    def pin(name, low, high):
        return f'''    pin("{name}") {{
      direction : input;
      clock : true;
      capacitance : 4.7127;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("{low:.2f}");
        }}
        cell_fall(scalar) {{
          values("{low + 30:.2f}");
        }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{high:.2f}");
        }}
        cell_fall(scalar) {{
          values("{high + 50:.2f}");
        }}
      }}
    }}
'''
    return (f'library (ctb_top_{corner}) {{\n  time_unit                      : "1ps";\n  cell ("ctb_top") {{\n'
            + pin("clk_core", *c["lib_clk"]) + pin("hclk", *c["lib_hclk"]) +
            '    pin("hresetn") {\n      direction : input;\n      capacitance : 0.8111;\n    }\n  }\n}\n')
def mean(values):
    return sum(values) / len(values)
def sdc(mode, corner, c):
    core = (mean(c["top"]), c["top"][0] + 2.0, c["top"][1] - 2.0)
    fabric = (mean(c["hclk"]), c["hclk"][0] + 0.5, c["hclk"][1] - 0.5)
    arrival = {"clk_core": core, "hclk": fabric}
    lines = ["# " + "-" * 75, f"# ctb_top.{mode}.{corner}.sdc : hand-off constraints, {corner} corner", "# " + "-" * 75,
             "# Port budgets count from the mean clock arrival at the registers. Every port delay below is its budget",
             "# moved by the clock arrival at the register nearest that mean.", "#",
             "# Clock      Mean arrival    Early     Late  Reference register clock pin",
             "# %-10s %12.3f %8.3f %8.3f  %s" % ("clk_core", *core, "u_regs.slot[0]$_DFF_P_/CLK"),
             "# %-10s %12.3f %8.3f %8.3f  %s" % ("hclk", *fabric, "u_ahb_bridge.xfer_address[5]$_DFFE_PP_/CLK"),
             "", "set_units -time ps -capacitance fF", "",
             f"create_clock -name clk_core -period {1250 if mode == 'func' else 10000} [get_ports {{clk_core}}]",
             f"create_clock -name hclk -period {5000 if mode == 'func' else 10000} [get_ports {{hclk}}]", ""]
    value = 0 if mode == "func" else 1
    lines += [f"set_case_analysis {value} [get_ports {{scan_en}}]", f"set_case_analysis {value} [get_ports {{test_mode}}]"]
    if mode == "shift":
        lines.append("set_case_analysis 1 [get_ports {hresetn rst_core_n}]")
    lines.append("")
    def delay(kind, clock, amount, ports):
        out = []
        for side, budget in (("max", amount), ("min", 0)):
            time = arrival[clock][2] if side == "max" else arrival[clock][1]
            written = budget + time if kind == "set_input_delay" else budget - time
            out.append(f"# {clock} budget {budget} ps, {'late' if side == 'max' else 'early'} arrival {time:.3f} ps")
            text = f"{kind} -clock {clock} -{side} {written:.3f} [get_ports {{{' '.join(ports)}}}]"
            if len(text) > 108:
                cut = text.rfind(" ", 0, 100)
                text = text[:cut] + " \\\n    " + text[cut + 1:]
            out.append(text)
        return out
    sensors_in = [f"sen{s}_{n}" for s in (0, 1) for n in ("crc_error", "data[*]", "frame_end", "frame_start", "keep[*]", "line_end", "valid")]
    ahb_in = ["ahb_addr[*]", "ahb_ready", "ahb_sel", "ahb_size[*]", "ahb_trans[*]", "ahb_wdata[*]", "ahb_write"]
    ahb_out = ["ahb_rdata[*]", "ahb_readyout", "ahb_resp"]
    mac_out = ["mac_tdata[*]", "mac_tkeep[*]", "mac_tlast", "mac_tvalid"]
    scan_in = [f"scan_in[{i}]" for i in range(15)]
    scan_out = [f"scan_out[{i}]" for i in range(15)]
    if mode == "func":
        lines += ["# Sensor streams, west edge"] + delay("set_input_delay", "clk_core", 550, sensors_in)
        lines += delay("set_output_delay", "clk_core", 550, ["sen0_ready", "sen1_ready"]) + [""]
        lines += delay("set_input_delay", "clk_core", 500, ["ptp_time_ns[*]"]) + [""]
        lines += delay("set_input_delay", "clk_core", 600, ["mac_tready"]) + delay("set_output_delay", "clk_core", 600, mac_out) + [""]
        lines += delay("set_input_delay", "hclk", 2000, ahb_in) + delay("set_output_delay", "hclk", 2000, ahb_out) + [""]
        lines += delay("set_input_delay", "clk_core", 600, scan_in) + delay("set_output_delay", "clk_core", 600, scan_out)
        lines += delay("set_input_delay", "hclk", 600, ["scan_in[15]"]) + delay("set_output_delay", "hclk", 600, ["scan_out[15]"]) + [""]
    else:
        lines += ["# Tester budget on clk_core"] + delay("set_input_delay", "clk_core", 3000, ["mac_tready", "ptp_time_ns[*]"] + scan_in + sensors_in)
        lines += delay("set_output_delay", "clk_core", 3000, mac_out + scan_out + ["sen0_ready", "sen1_ready"]) + [""]
        lines += ["# Tester budget on hclk"] + delay("set_input_delay", "hclk", 3000, ahb_in + ["scan_in[15]"])
        lines += delay("set_output_delay", "hclk", 3000, ahb_out + ["scan_out[15]"]) + [""]
    lines.append("set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_core}] -to [get_pins {u_ahb_bridge.u_sync.stage1[0]$_DFF_P_/D}]")
    if mode == "func":
        lines.append("set_max_delay 1250 -ignore_clock_latency -from [get_ports {hresetn rst_core_n}] -to [get_pins \\\n    {u_ahb_reset.u_sync.stage1$_DFF_P_/D u_core_reset.u_sync.stage1$_DFF_P_/D}]")
        lines.append("set_false_path -hold -from [get_ports {hresetn rst_core_n}] -to [get_pins {u_core_reset.u_sync.stage1$_DFF_P_/D}]")
    return "\n".join(lines) + "\n"

(root / "checks/clock_report").mkdir(parents=True, exist_ok=True)
(root / "sessions").mkdir(parents=True, exist_ok=True)
(root / "handoff").mkdir(parents=True, exist_ok=True)
for corner, c in corners.items():
    folder = root / ("sessions" if corner == "TT" else "checks/clock_report")
    (folder / f"arrivals.{corner}").write_text(arrivals(corner, c))
    (root / "sessions" / f"sharp.{corner}.log").write_text(
        f"[INFO ORD-0030] Using 1 thread(s).\nsharp_edge clk_core {corner} {c['sharp'][0]:.3f}\nsharp_edge hclk {corner} {c['sharp'][1]:.3f}\n"
        f"port_driver clk_core {corner} {mean(c['top']):.3f}\nport_driver hclk {corner} {mean(c['hclk']):.3f}\n")
    (root / "handoff" / f"ctb_top_{corner}.clock.tcl").write_text(
        f"# ctb_top_{corner}.clock.tcl : mean register clock arrival, written by flow/views.tcl\n"
        f"set register_arrival(clk_core,{corner}) {c['pin_clk']:.2f}\nset register_arrival(hclk,{corner}) {c['pin_hclk']:.2f}\n")
    (root / "handoff" / f"ctb_top_{corner}.lib").write_text(lib(corner, c))
    for mode in ("func", "shift"):
        (root / "handoff" / f"ctb_top.{mode}.{corner}.sdc").write_text(sdc(mode, corner, c))
(root / "checks/clock_report/report.txt").write_text(report(corners))
for name in ["ctb_top.gds", "ctb_top.lef", "ctb_top.v", "ctb_lane.v"] + [f"{l}.{c}.spef" for l in ("ctb_top", "ctb_lane") for c in corners] \
        + [f"views_{c}.log" for c in corners] + [f"sdc_{m}.{c}.log" for m in ("func", "shift") for c in corners]:
    (root / "handoff" / name).write_text(f"{name}: stand-in for the hand-off files table test\n")
