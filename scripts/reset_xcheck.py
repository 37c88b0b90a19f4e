#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_xcheck.py : four-state reset simulation of the RTL and netlists
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, require_file, run, verdict  # noqa: E402
import cell_models                                                # noqa: E402
import kit_models                                                 # noqa: E402
import reset_registers                                            # noqa: E402

NAME = "reset_xcheck"
HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = reset_registers.MACROS
TIME_LIMIT_S = 1800

# Bench, number of windows it reports (power-up included) and the ports that the RTL elaboration
# and the proofs tie: the resets asserted, scan_en at 0, and test_mode at 1 where it takes the
# resets past the synchronisers
LEVELS = {
    "ctb_lane": {"bench": "reset_xcheck_lane_tb", "windows": 5, "ties": {"rst_core_n": 0, "scan_en": 0}},
    "ctb_top":  {"bench": "reset_xcheck_tb", "windows": 7,
                 "ties": {"rst_core_n": 0, "hresetn": 0, "test_mode": 1, "scan_en": 0}},
}
SPARE_PREFIX = "spare_"
SPARE_REASON = ("spare flops are unused until a metal-only change, their clock pin is tied low, so they "
                "never capture, and their output is open")
POINTS = {"reset_edge": "after the first clock edge in reset, with every other input unknown",
          "reset_end": "at the end of the held reset, with the inputs idle"}


# ===========================================================================
# Simulation
# ===========================================================================
def compile_sources(sources, models, bench, top, output, log, options=()):
    command = ["iverilog", "-g2012", *options, "-o", output, "-s", top, *sources, *models, bench]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode == 0 and os.path.isfile(output)


def simulate(binary, out):
    log = os.path.join(out, "simulation.log")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {TIME_LIMIT_S} s")
    open(log, "w").write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "XCHECK DONE" not in lines:
        raise CheckError(f"the simulation did not finish, see {log}")
    return lines, log


# Unknown control samples over the windows; unknown outputs at power-up show that the simulation is
# four-state and the check can see them
def control_figures(lines, windows, log):
    for line in lines:
        if line.startswith("XCHECK") and not line.startswith("XCHECK register"):
            print(line)
    reported = [line for line in lines if line.startswith("XCHECK window")]
    totals = [re.match(r"XCHECK samples (\d+) unknowns (\d+)$", line) for line in lines]
    totals = [found for found in totals if found]
    power_up = [re.match(r"XCHECK power_up unknowns (\d+)$", line) for line in lines]
    power_up = [int(found.group(1)) for found in power_up if found]
    if len(reported) != windows or len(totals) != 1 or len(power_up) != 1 or int(totals[0].group(1)) == 0:
        raise CheckError(f"the simulation log is incomplete, see {log}")
    if power_up[0] == 0:
        raise CheckError("no control output was unknown at power-up, so the simulation cannot show one")
    return int(totals[0].group(1)), int(totals[0].group(2)), power_up[0]


# ===========================================================================
# RTL
# ===========================================================================
# Icarus does not take every construct of the RTL; Yosys then elaborates it into plain Verilog, with
# the SRAMs and the kit's clock gate left as black boxes that the models fill
def convert_with_yosys(sources, models, top, output, log):
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = (f"read_verilog -lib {models[-1]}; "
              f"read_slang {' '.join(models[:-1] + sources)} --top {top} --keep-hierarchy {blackboxes}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"yosys could not convert the RTL, see {log}")
    return output


def check_rtl(arguments, sources, top):
    models = arguments.models + [cell_models.build(arguments.cells)]
    bench = os.path.join(HERE, "reset_xcheck_tb.sv")

    # Compile: the RTL as written, else its Yosys conversion
    binary = os.path.join(arguments.out, "reset_xcheck.vvp")
    if compile_sources(sources, models, bench, "reset_xcheck_tb", binary,
                       os.path.join(arguments.out, "iverilog_rtl.log")):
        print(f"reset_xcheck: Icarus compiled the sources as written ({len(sources)} files)")
        method = "sources as written"
    else:
        first_error = open(os.path.join(arguments.out, "iverilog_rtl.log")).read().splitlines()[1:2]
        print(f"reset_xcheck: Icarus refused the sources ({' '.join(first_error)}); converting them with Yosys")
        converted = convert_with_yosys(sources, models, top, os.path.join(arguments.out, f"{top}_yosys.v"),
                                       os.path.join(arguments.out, "yosys.log"))
        if not compile_sources([converted], models, bench, "reset_xcheck_tb", binary,
                               os.path.join(arguments.out, "iverilog_yosys.log")):
            raise CheckError(f"Icarus refused the Yosys conversion too, see {arguments.out}/iverilog_yosys.log")
        method = "Yosys conversion (read_slang, proc, write_verilog)"

    lines, log = simulate(binary, arguments.out)
    samples, unknowns, power_up = control_figures(lines, LEVELS["ctb_top"]["windows"], log)
    print(f"reset_xcheck: simulated the {method}; {samples} samples in 6 windows after "
          f"{power_up} unknown samples at power-up")
    return verdict(NAME, unknowns == 0, f"{unknowns} unknown samples", "0 unknown control samples")


# ===========================================================================
# Netlists
# ===========================================================================
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Every flop under the level, by hierarchical path, with its class:
#   reset      the RTL resets its register bit
#   free       its register bit has no reset in the RTL
#   unmatched  no register bit of that name in the RTL; held to a reset like the first class
#   spare      named spare_*, no register of the RTL, clock pin tied low and output open, so it can
#              neither capture nor drive anything
def netlist_flops(modules, level, cells, references):
    flops = []
    notes = []

    def walk(module_name, path):
        module = modules[module_name]
        tied_low = reset_registers.tied_low_nets(module)
        for instance in module["instances"]:
            if instance["master"] in modules:
                walk(instance["master"], path + [instance["name"]])
                continue
            model = kit_models.cell(cells, instance["master"])
            if model is None or not model["flop"]:
                continue
            name = instance["name"]
            register = reset_registers.register_name(name)
            where = ".".join(path + [name])
            output = [pin for pin, direction in model["pins"] if direction == "output"][0]
            if register in references[module_name]:
                kind = "reset" if references[module_name][register] else "free"
            else:
                kind = "unmatched"
            if name.startswith(SPARE_PREFIX):
                clock = instance["pins"].get("CLK")
                load = instance["pins"].get(output)
                if kind != "unmatched":
                    notes.append(f"{where} is held as a register: the RTL has a register {register}")
                elif clock not in tied_low:
                    notes.append(f"{where} is held as a register: its clock pin is on {clock or 'no net'}, "
                                 f"which is not tied low")
                elif load and reset_registers.net_used(module, load):
                    notes.append(f"{where} is held as a register: its output drives {load}")
                else:
                    kind = "spare"
            probe = "dut." + ".".join(escape(part) for part in path + [name])
            flops.append({"path": where, "kind": kind, "module": module_name, "data": instance["pins"].get("D"),
                          "output": f"{probe}.{output}", "clock": f"{probe}.CLK"})

    walk(level, [])
    return flops, notes


# An unknown flop is reported by its index, with the value on its clock pin
def write_register_samples(path, flops):
    lines = ["// Written by scripts/reset_xcheck.py: every flop's output, sampled by the bench",
             "task automatic sample_registers(string point);"]
    for index, flop in enumerate(flops):
        lines.append(f"  if ($isunknown({flop['output']})) "
                     f"$display(\"XCHECK register %s {index} %b\", point, {flop['clock']});")
    lines.append("  $display(\"XCHECK registers sampled %s\", point);")
    lines.append("endtask")
    open(path, "w").write("\n".join(lines) + "\n")


# Flops unknown at each sample point, and those whose clock pin was high at the first reset edge
def unknown_registers(lines, log):
    unknown = {point: set() for point in ["power_up", *POINTS]}
    clocked = set()
    for line in lines:
        found = re.match(r"XCHECK register (\w+) (\d+) ([01xz])$", line)
        if found and found.group(1) in unknown:
            unknown[found.group(1)].add(int(found.group(2)))
            if found.group(1) == "reset_edge" and found.group(3) == "1":
                clocked.add(int(found.group(2)))
    sampled = {line.split()[-1] for line in lines if line.startswith("XCHECK registers sampled")}
    if sampled != set(unknown):
        raise CheckError(f"registers were sampled at {sorted(sampled)}, expected {sorted(unknown)}, see {log}")
    return unknown, clocked


# A flop that stays unknown has a working reset only if the first reset edge reached its clock pin
# and its D input is proven constant while the resets are asserted; the proof runs once for each
# module and net, so the four lane copies share it
def prove_resets(arguments, modules, cells, flops, missed, clocked):
    proven = {}
    for module_name in sorted({flops[index]["module"] for index in missed}):
        candidates = [index for index in missed if flops[index]["module"] == module_name
                      and index in clocked and flops[index]["data"]]
        nets = sorted({flops[index]["data"] for index in candidates})
        if not nets:
            continue
        masters = {instance["master"] for instance in modules[module_name]["instances"]}
        stops = {master for master in masters if master in modules or master in MACROS or master.startswith("ICG")
                 or (kit_models.cell(cells, master) or {}).get("flop")}
        values = reset_registers.prove_constant(modules, module_name, nets, LEVELS[module_name]["ties"], stops,
                                                cell_models.build(arguments.cells), arguments.models, arguments.out)
        for index in candidates:
            value = values[nets.index(flops[index]["data"])]
            if value is not None:
                proven[index] = value
    return proven


def check_netlist(arguments, level, sources):
    name = f"{NAME}_{level}"
    config = LEVELS[level]
    started = time.time()

    # Netlists: the level's, and the lane's for the lane blocks in the top
    if arguments.netlist:
        netlists = arguments.netlist
    else:
        netlists = [f"build/{level}/{arguments.stage}.v"]
        if level == "ctb_top":
            netlists.append(f"build/ctb_lane/{arguments.stage}.v")
    for path in netlists + arguments.models:
        require_file(path, "netlist or model")
    modules = reset_registers.read_netlist(netlists)
    if level not in modules:
        raise CheckError(f"module {level} not found in {' '.join(netlists)}")

    # Cell models: the kit's own, read where installed
    kit_files, cells = kit_models.read_cells(arguments.kit_models)
    masters = {instance["master"] for module in modules.values() for instance in module["instances"]}
    cell_masters = masters - set(modules) - set(MACROS)
    missing = sorted(master for master in cell_masters if kit_models.cell(cells, master) is None)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")
    wrappers = kit_models.write_threshold_wrappers(os.path.join(arguments.out, "kit_threshold_cells.v"), cells,
                                                   cell_masters)
    stubs = kit_models.write_stubs(os.path.join(arguments.out, "kit_cell_stubs.v"), cells)

    # Registers that the RTL resets, for the level and each hardened block in it
    blocks = [block for block in LEVELS if block != level and block in modules]
    references = {}
    for module_name in [level] + blocks:
        others = [block for block in blocks if block != module_name]
        references[module_name] = reset_registers.rtl_reset_bits(
            sources, arguments.models, stubs, module_name, others, LEVELS[module_name]["ties"], arguments.out)
    flops, notes = netlist_flops(modules, level, cells, references)
    held = [index for index, flop in enumerate(flops) if flop["kind"] in ("reset", "unmatched")]
    if not held:
        raise CheckError(f"no flop of {level} has a reset in the RTL")
    write_register_samples(os.path.join(arguments.out, "reset_xcheck_registers.svh"), flops)

    # Compile and simulate
    bench = os.path.join(HERE, f"{config['bench']}.sv")
    binary = os.path.join(arguments.out, f"{name}.vvp")
    log = os.path.join(arguments.out, "iverilog.log")
    if not compile_sources(netlists, arguments.models + kit_files + [wrappers], bench, config["bench"], binary, log,
                           ["-DXCHECK_REGISTERS", "-I", arguments.out]):
        raise CheckError(f"Icarus could not compile the netlists, see {log}")
    compiled = time.time()
    lines, log = simulate(binary, arguments.out)
    simulated = time.time()
    samples, unknowns, power_up = control_figures(lines, config["windows"], log)
    unknown, clocked = unknown_registers(lines, log)
    if not set(held) <= unknown["power_up"]:
        raise CheckError("a register with reset was known at power-up, so the simulation cannot show it unknown")
    missed = sorted(set(held) & (unknown["reset_edge"] | unknown["reset_end"]))
    proven = prove_resets(arguments, modules, cells, flops, missed, clocked)
    failed = [index for index in missed if index not in proven]

    # Report
    kinds = {kind: sum(flop["kind"] == kind for flop in flops) for kind in ("reset", "free", "unmatched", "spare")}
    print(f"{name}: netlists {' '.join(netlists)}; cells from the kit's models in {arguments.kit_models}, "
          f"LVT and SLVT cells as their RVT models")
    print(f"{name}: {len(flops)} flops: {kinds['reset']} reset in the RTL, {kinds['free']} without reset in the RTL, "
          f"{kinds['unmatched']} not found in the RTL (held to a reset), {kinds['spare']} spare")
    print(f"{name}: left out {kinds['spare']} spare flops (instances named {SPARE_PREFIX}*): {SPARE_REASON}")
    for note in notes:
        print(f"{name}: {note}")
    for point, text in POINTS.items():
        count = len(set(held) & unknown[point])
        print(f"{name}: {point}: {count} of {len(held)} registers with reset unknown {text}")
    for index in missed:
        if index in proven:
            state = f"four-state pessimism: clocked at the first reset edge, D proven {proven[index]} under reset"
        elif index not in clocked:
            state = "NO RESET: the first reset edge did not reach its clock pin"
        else:
            state = "NO RESET: its D input is not constant under reset"
        print(f"XCHECK unknown register {flops[index]['path']} ({flops[index]['kind']}): {state}")
    free_unknown = sum(flops[index]["kind"] == "free" for index in unknown["reset_end"])
    spares_unknown = sum(flops[index]["kind"] == "spare" for index in unknown["reset_end"])
    print(f"{name}: at the end of the held reset, {free_unknown} flops without reset in the RTL and "
          f"{spares_unknown} spare flops are unknown (not counted)")
    print(f"{name}: {samples} control samples in {config['windows'] - 1} windows after {power_up} unknown samples "
          f"at power-up")
    print(f"{name}: {compiled - started:.0f} s to read and compile, {simulated - compiled:.0f} s to simulate, "
          f"{time.time() - simulated:.0f} s to prove {len(proven)} of {len(missed)} unknown registers reset")
    passed = not failed and unknowns == 0
    return verdict(name, passed, f"{len(failed)} of {len(held)} registers without reset "
                   f"({len(missed)} unknown in four states), {unknowns} unknown control samples",
                   "0 registers, 0 samples")


def main(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.sources:
        sources = arguments.sources
        top = "ctb_top"
    else:
        design = json.load(open(require_file(arguments.design, "design description")))
        sources = design["files"]
        top = design["top"]
    for path in sources + arguments.models:
        require_file(path, "source")
    if arguments.level == "rtl":
        return check_rtl(arguments, sources, top)
    return check_netlist(arguments, arguments.level, sources)


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rtl", *LEVELS], default="rtl",
                        help="the RTL of ctb_top, or a level's netlist")
    parser.add_argument("--stage", default="final", help="netlists build/LEVEL/STAGE.v")
    parser.add_argument("--netlist", nargs="*", help="netlists in place of the level's")
    parser.add_argument("--design", default="design.json", help="RTL files and top, from the design description")
    parser.add_argument("--sources", nargs="*", help="RTL in place of the design's")
    parser.add_argument("--models", nargs="*", default=[f"tb/models/{name}.sv" for name in MACROS])
    parser.add_argument("--cells", default="build/checks/cells", help="folder of the cell models built from Liberty")
    parser.add_argument("--kit-models", default=kit_models.MODEL_FOLDER, help="the kit's cell Verilog models")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    return parser.parse_args()


if __name__ == "__main__":
    # Each level has its own verdict line
    early = argparse.ArgumentParser(add_help=False)
    early.add_argument("--level", default="rtl")
    level = early.parse_known_args()[0].level
    if level == "rtl":
        run(NAME, "0 unknown control samples", lambda: main(parse()))
    else:
        run(f"{NAME}_{level}", "0 registers, 0 samples", lambda: main(parse()))
