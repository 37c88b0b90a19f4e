#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py : shift a pattern through every scan chain
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, require_file, run, verdict  # noqa: E402
import cell_models                                                # noqa: E402

NAME = "scan_shift"
LIMIT = ["0 mismatches in 16 chains"]
MACRO_MODELS = ["tb/models/fakeram7_2048x39.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram7_256x256.sv"]
LANES = 4
LANE_CHAINS = 2
EXTRA_CYCLES = 64
FLOP = re.compile(r"^(DFF|SDF)")
SPARE = re.compile(r"^spare_\w*$")
FLOP_OUTPUT = re.compile(r"\.(Q|QN)\s*\(\s*[^\s)]")
SPARE_NOTE = "spare flops (spare_*) left out: on no chain, clock tied low until a metal-only change uses them"


# ===========================================================================
# Chains
# ===========================================================================
# The stitching step reports each chain as 'scan_stitch: chain N on CLOCK, M flops'. Every flop
# inverts (SDFH has QN only), so a chain inverts when its length is odd.
def read_chain_report(path):
    chains = {}
    for line in open(require_file(path, "chain report")):
        found = re.match(r"scan_stitch: chain (\d+) on (\w+), (\d+) flops", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    if not chains:
        raise CheckError(f"no chain lines in {path}")
    return chains


def chain(index, length, clock, origin):
    return {"in": f"scan_in[{index}]", "out": f"scan_out[{index}]", "length": length,
            "inverted": length % 2 == 1, "clock": clock, "origin": origin}


# Lane k's chains 0 and 1 are the top's chains 2k and 2k+1
def level_chains(level, lane_report, top_report):
    lane = read_chain_report(lane_report)
    if sorted(lane) != list(range(LANE_CHAINS)):
        raise CheckError(f"{lane_report} lists chains {sorted(lane)}, expected 0 to {LANE_CHAINS - 1}")
    if level == "ctb_lane":
        return [chain(index, length, clock, "ctb_lane") for index, (clock, length) in sorted(lane.items())]
    chains = []
    for lane_index in range(LANES):
        for index, (clock, length) in sorted(lane.items()):
            chains.append(chain(LANE_CHAINS * lane_index + index, length, clock, f"u_lane{lane_index} chain {index}"))
    for index, (clock, length) in sorted(read_chain_report(top_report).items()):
        chains.append(chain(index, length, clock, "ctb_top"))
    indices = sorted(int(re.search(r"\d+", item["in"]).group()) for item in chains)
    if indices != list(range(16)):
        raise CheckError(f"chains {indices} found, expected 0 to 15")
    return chains


# chain spec IN:OUT:LENGTH:INVERTED, for a netlist that is not one of the levels
def parse_chain(text):
    parts = text.split(":")
    if len(parts) != 4:
        raise CheckError(f"chain '{text}' is not IN:OUT:LENGTH:INVERTED")
    return {"in": parts[0], "out": parts[1], "length": int(parts[2]), "inverted": parts[3] in ("1", "yes"),
            "clock": "", "origin": "given"}


# ===========================================================================
# Flops
# ===========================================================================
# Instances of each module as (master, name, connections), escaped names without their backslash
def module_instances(netlists):
    modules = {}
    for path in netlists:
        for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", open(path).read(), re.S | re.M):
            found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S)
            modules[name] = [(master, instance.lstrip("\\"), pins) for master, instance, pins in found]
    return modules


# Flops of a module and of the modules it holds. A spare flop is an instance at a level's top named
# spare_*, placed after the chains are stitched, with its clock and scan pins tied low and its
# output on no net until a metal-only change uses it; it is counted apart.
def count_flops(modules, module):
    flops = 0
    spares = 0
    for master, name, pins in modules[module]:
        if master in modules:
            inner_flops, inner_spares = count_flops(modules, master)
            flops += inner_flops
            spares += inner_spares
        elif FLOP.match(master) and SPARE.match(name) and not FLOP_OUTPUT.search(pins):
            spares += 1
        elif FLOP.match(master):
            flops += 1
    return flops, spares


# ===========================================================================
# Testbench
# ===========================================================================
def top_ports(netlists, top):
    for path in netlists:
        text = open(path).read()
        found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not found:
            continue
        ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);",
                                                  found.group(2), re.M):
            for name in names.split(","):
                ports.append((direction, width or "", name.strip()))
        if not ports:
            raise CheckError(f"no ports found for {top} in {path}")
        return ports
    raise CheckError(f"module {top} not found in {' '.join(netlists)}")


def write_bench(path, top, ports, chains, clocks, holds):
    longest = max(item["length"] for item in chains)
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append(f"  reg [{longest}:0] sent [0:{len(chains) - 1}];")
    lines.append(f"  integer mismatches [0:{len(chains) - 1}];")
    lines.append("  integer cycle, seed, index;")
    lines.append("  reg [31:0] pattern;")
    lines.append("  initial begin")
    lines.append("    seed = 1722;")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = {holds.get(name, 0)};")
    lines.append(f"    for (index = 0; index < {len(chains)}; index = index + 1) mismatches[index] = 0;")
    lines.append("    #5;")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    for number, item in enumerate(chains):
        lines.append(f"      pattern = $random(seed); {item['in']} = pattern[0];"
                     f" sent[{number}] = {{sent[{number}][{longest - 1}:0], pattern[0]}};")
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    for number, item in enumerate(chains):
        expected = f"(sent[{number}][{item['length'] - 1}] ^ 1'b{int(item['inverted'])})"
        lines.append(f"      if (cycle >= {item['length']} && {item['out']} !== {expected}) "
                     f"mismatches[{number}] = mismatches[{number}] + 1;")
    lines.append("    end")
    for number, item in enumerate(chains):
        compared = cycles - item["length"] + 1
        inversion = "inverted" if item["inverted"] else "not inverted"
        text = (f"SCAN chain {item['in']} -> {item['out']} ({item['origin']}): length {item['length']}, "
                f"{inversion}, %0d mismatches in {compared} cycles")
        lines.append(f"    $display(\"{text}\", mismatches[{number}]);")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ctb_top", "ctb_lane"], default="ctb_top")
    parser.add_argument("--stage", default="final", help="netlists build/LEVEL/STAGE.v")
    parser.add_argument("--lane-report", default="build/ctb_lane/place.log", help="the lane's chain report")
    parser.add_argument("--top-report", default="build/ctb_top/place.log", help="the top's chain report")
    parser.add_argument("--netlist", nargs="*", help="netlists in place of the levels'")
    parser.add_argument("--top", help="top module, with --netlist")
    parser.add_argument("--chain", action="append", help="IN:OUT:LENGTH:INVERTED, with --netlist")
    parser.add_argument("--models", nargs="*", default=MACRO_MODELS)
    parser.add_argument("--cells", default="build/checks/cells", help="folder of the cell models built from Liberty")
    parser.add_argument("--out", default="build/checks/scan_shift")
    arguments = parser.parse_args()

    # Netlists and chains
    if arguments.netlist:
        if not arguments.top or not arguments.chain:
            raise CheckError("--netlist needs --top and --chain")
        netlists = arguments.netlist
        top = arguments.top
        chains = [parse_chain(text) for text in arguments.chain]
    else:
        top = arguments.level
        netlists = [f"build/{arguments.level}/{arguments.stage}.v"]
        if arguments.level == "ctb_top":
            netlists.append(f"build/ctb_lane/{arguments.stage}.v")
        chains = level_chains(arguments.level, arguments.lane_report, arguments.top_report)
    LIMIT[0] = f"0 mismatches in {len(chains)} chains, no flop off them"
    for path in netlists + arguments.models:
        require_file(path, "netlist or model")

    # Every flop but the spares on a chain
    modules = module_instances(netlists)
    if top not in modules:
        raise CheckError(f"module {top} not found in {' '.join(netlists)}")
    flops, spares = count_flops(modules, top)
    members = sum(item["length"] for item in chains)
    print(f"scan_shift: {flops} flops in the netlists, {members} on the chains")
    print(f"note: {spares} {SPARE_NOTE}")

    os.makedirs(arguments.out, exist_ok=True)
    ports = top_ports(netlists, top)
    names = {name for _, _, name in ports}
    clocks = [name for name in ("clk_core", "hclk", "clk") if name in names]
    if not clocks:
        raise CheckError(f"no clock port on {top}")
    holds = {name: 1 for name in ("scan_en", "test_mode", "rst_core_n", "hresetn") if name in names}
    if "scan_en" not in names:
        raise CheckError(f"no scan_en port on {top}")
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    write_bench(bench, top, ports, chains, clocks, holds)

    # Compile and run in Icarus
    models = arguments.models + [cell_models.build(arguments.cells)]
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", *netlists, *models, bench]
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(arguments.out, "iverilog.log")
    open(log, "w").write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"Icarus could not compile the netlists, see {log}")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation ran past 1800 s")
    log = os.path.join(arguments.out, "simulation.log")
    open(log, "w").write(result.stdout + result.stderr)

    reports = [line for line in result.stdout.splitlines() if line.startswith("SCAN chain")]
    if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(reports) != len(chains):
        raise CheckError(f"the simulation did not finish, see {log}")
    mismatches = 0
    failed = 0
    for line in reports:
        print(line)
        count = int(re.search(r"(\d+) mismatches", line).group(1))
        mismatches += count
        failed += count > 0
    print(f"scan_shift: {len(chains)} chains, {members} flops, shifted with scan_en and test_mode at 1")
    off_chain = max(0, flops - members)
    return verdict(NAME, mismatches == 0 and flops == members,
                   f"{failed} of {len(chains)} chains failed, {mismatches} mismatches, {off_chain} flops on no chain",
                   LIMIT[0])


if __name__ == "__main__":
    run(NAME, lambda: LIMIT[0], main)
