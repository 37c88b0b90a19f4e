# ---------------------------------------------------------------------------
# reset_registers.py : registers that the RTL resets, flops of a netlist
# ---------------------------------------------------------------------------
import collections
import json
import os
import re
import subprocess

from check_common import CheckError

MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_256x256"]
# Yosys names each flop of the netlist after its RTL register bit and its own cell type
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


# ===========================================================================
# Registers of the RTL
# ===========================================================================
# A register bit needs a reset when its next state is a constant while its domain's reset is
# asserted, whatever the other inputs and the state hold. The RTL is elaborated as synthesis does
# it, the given ports are tied (the resets asserted, test_mode at 1 so that the reset ports drive
# the domain resets past their synchronisers) and constants are folded. Registers whose loads
# vanish in the folding are kept, since no opt_clean runs after the tie.
def rtl_reset_bits(sources, models, stubs, level, blackboxes, ties, out):
    os.makedirs(out, exist_ok=True)
    result_path = os.path.join(out, f"{level}_registers.json")
    boxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + blackboxes)
    tied = [f"delete -port {level}/{port}" for port in ties]
    tied += [f"connect -set {port} 1'b{value}" for port, value in ties.items()]
    script = "\n".join([
        f"read_verilog -lib {stubs}",
        f"read_slang --keep-hierarchy --top {level} --ignore-assertions -D SYNTHESIS {boxes} "
        f"{' '.join(models + sources)}",
        "setattr -unset init",
        f"hierarchy -check -top {level}",
        "proc",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "flatten",
        "opt_clean",
        *tied,
        "opt_expr -keepdc",
        f"write_json {result_path}",
    ])
    script_path = os.path.join(out, f"{level}_registers.ys")
    open(script_path, "w").write(script + "\n")
    log = os.path.join(out, f"{level}_registers.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(result_path):
        raise CheckError(f"yosys could not elaborate {level} for its registers, see {log}")

    module = json.load(open(result_path))["modules"].get(level)
    if module is None:
        raise CheckError(f"no module {level} in {result_path}")
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                position = offset + (width - 1 - index if net.get("upto") else index)
                names.setdefault(bit, []).append(name if width == 1 else f"{name}[{position}]")
    registers = {}
    for cell in module["cells"].values():
        if "dff" not in cell["type"]:
            continue
        if cell["type"] != "$dff":
            raise CheckError(f"unexpected register cell {cell['type']} in {level}")
        for data, output in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            needs_reset = data in ("0", "1")
            for name in names.get(output, []):
                registers[name] = needs_reset
    if not registers:
        raise CheckError(f"no registers found in the RTL of {level}")
    return registers


def register_name(instance):
    return FLOP_SUFFIX.sub("", instance)


# ===========================================================================
# Netlist
# ===========================================================================
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Modules of structural Verilog as OpenROAD writes it: instances with their pin connections as
# written, the nets that assign statements tie to a constant, the ports, and how often each net is
# named by a pin, a port or an assign statement
def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for whole, name, ports, body in re.findall(r"^(\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule)", text,
                                                   re.S | re.M):
            instances = []
            uses = collections.Counter(port.strip() for port in ports.split(","))
            for master, instance, connections in re.findall(
                    r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w\[\]]*)\s*\((.*?)\)\s*;", body, re.S | re.M):
                if master in KEYWORDS:
                    continue
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections))
                uses.update(net for net in pins.values() if net)
                instances.append({"master": master, "name": unescape(instance), "pins": pins})
            for statement in re.findall(r"^\s*assign\s+([^;]*);", body, re.M):
                uses.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement))
            constants = {net.strip(): value for net, value in
                         re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*1'b([01])\s*;", body, re.M)}
            modules[name] = {"instances": instances, "constants": constants, "uses": uses, "text": whole,
                             "ports": {port.strip() for port in ports.split(",")}}
    return modules


# Whether a net reaches anything beyond the one pin that names it
def net_used(module, net):
    return module["uses"][net] > 1 or re.sub(r"\[\d+\]$", "", net) in module["ports"]


# The nets that a tie-low cell drives, or that are assigned 0, in one module
def tied_low_nets(module):
    nets = {net for net, value in module["constants"].items() if value == "0"} | {"1'b0"}
    for instance in module["instances"]:
        if instance["master"].startswith("TIELO") and instance["pins"].get("L"):
            nets.add(instance["pins"]["L"])
    return nets


# ===========================================================================
# Two-state proof
# ===========================================================================
# Four-state simulation keeps a flop unknown where its reset logic reconverges on its own unknown
# output, for example D = (Q | a) & ~(b | Q), which is 0 for either value of Q. For such a flop, SAT
# proves on the netlist that its D input is one constant while the resets are asserted, whatever
# the other flops, latches, blocks, macros and inputs hold. Cell functions come from the kit's
# Liberty; the other modules of the netlists are black boxes.
def stub(text):
    header = re.match(r"\s*(module\s+\S+\s*\(.*?\);)", text, re.S).group(1)
    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M)
    return "(* blackbox *)\n" + header + "\n" + "\n".join(ports) + "\nendmodule\n"


def prove_constant(modules, module_name, nets, ties, stops, cell_library, models, out):
    probes = []
    for index, net in enumerate(nets):
        # An escaped name ends at white space
        written = f"{net} " if net.startswith("\\") else net
        probes.append(f"  wire reset_probe_{index};\n  assign reset_probe_{index} = {written};\n")
    text = modules[module_name]["text"]
    probed = [text[:text.rindex("endmodule")] + "".join(probes) + "endmodule\n"]
    probed += [stub(module["text"]) for name, module in modules.items() if name != module_name]
    netlist = os.path.join(out, f"{module_name}_probed.v")
    open(netlist, "w").write("\n".join(probed))

    # The ports are tied before flattening, where no cell pin holds an alias of them; the cone of the
    # probes, cut at the flops, latches, blocks and macros, is all that is flattened
    commands = [f"read_verilog {cell_library}"]
    commands += [f"read_verilog -sv -lib {path}" for path in models]
    commands += [f"read_verilog {netlist}", f"hierarchy -top {module_name}"]
    commands += [f"delete -port {module_name}/{port}" for port in ties]
    commands += [f"cd {module_name}", *[f"connect -set {port} 1'b{value}" for port, value in ties.items()], "cd .."]
    cut = "".join(f":-{master}" for master in sorted(stops))
    commands += [f"select -set cone {module_name}/w:reset_probe_* %ci*{cut}", f"delete {module_name}/* @cone %d",
                 "proc", "flatten", f"hierarchy -top {module_name}"]
    logs = {}
    for index in range(len(nets)):
        for value in (0, 1):
            logs[(index, value)] = os.path.join(out, f"{module_name}_proof_{index}_{value}.log")
            commands.append(f"tee -q -o {logs[(index, value)]} sat -ignore-unknown-cells "
                            f"-prove reset_probe_{index} {value}")
    script = os.path.join(out, f"{module_name}_proof.ys")
    open(script, "w").write("\n".join(commands) + "\n")
    log = os.path.join(out, f"{module_name}_proof.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys could not run the reset proof on {module_name}, see {log}")
    values = []
    for index in range(len(nets)):
        proven = [value for value in (0, 1) if "SUCCESS!" in open(logs[(index, value)]).read()]
        values.append(proven[0] if len(proven) == 1 else None)
    return values
