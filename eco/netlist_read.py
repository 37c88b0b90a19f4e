"""Reading of release 1.1's final top netlist for the release 1.2 patch.

The register file's write decode and read-data decode are functions of its access registers (busy,
access_write, access_address[9:0]). This script evaluates every net in their combinational fan-out as a
truth table over those twelve registers (Liberty functions of the kit's cells) and names the nets that
carry the functions the patch needs, in either polarity. A needed function that no net carries stops the
script, since the spares could then not build the change from the nets that exist.

Writes a report (--report) and a Tcl file of the nets found (--tcl), sourced by eco/patch.tcl.
"""
import argparse
import json
import re
import sys

ACCESS = r"u_regs\.(busy|access_write|access_address\[\d\])\$.*"


def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def instances(path):
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        yield cell, name.lstrip("\\"), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech", default="build/tech/tech.json")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    tech = json.load(open(args.tech))
    functions = liberty_functions(tech["corners"]["TT"]["libs"])
    cells = list(instances(args.netlist))

    # Variables: the stored value of each access register; its flop drives only QN
    registers = {}
    for cell, name, pins in cells:
        if re.fullmatch(ACCESS, name):
            if "QN" not in pins:
                sys.exit(f"netlist_read: access register {name} has no QN pin")
            registers[re.sub(r"\$.*", "", name).replace("u_regs.", "")] = pins["QN"]
    expected = ["busy", "access_write"] + [f"access_address[{bit}]" for bit in range(10)]
    if sorted(registers) != sorted(expected):
        sys.exit(f"netlist_read: access registers found {sorted(registers)}")
    order = expected
    size = 1 << len(order)
    full = (1 << size) - 1
    value = {}
    for index, register in enumerate(order):
        table = 0
        for row in range(size):
            if (row >> index) & 1:
                table |= 1 << row
        value[registers[register]] = full & ~table      # QN is the complement of the register

    # Combinational cells whose inputs are all known, until nothing changes
    combinational = [(cell, name, pins) for cell, name, pins in cells
                     if cell in functions and not re.match(r"(SDF|DFF|ICG|DHL|DLL|ASYNC)", cell)]
    changed = True
    while changed:
        changed = False
        for cell, name, pins in combinational:
            for output, function in functions[cell].items():
                net = pins.get(output)
                if net is None or net in value:
                    continue
                inputs = re.findall(r"[A-Za-z]\w*", function)
                if not all(pins.get(pin) in value for pin in inputs):
                    continue
                env = {pin: value[pins[pin]] for pin in inputs}
                value[net] = eval(python_expression(function), {}, env) & full
                changed = True

    def reg(name):
        for index, register in enumerate(order):
            if register == name:
                table = 0
                for row in range(size):
                    if (row >> index) & 1:
                        table |= 1 << row
                return table
        raise KeyError(name)

    def inv(table):
        return full & ~table

    a = [reg(f"access_address[{bit}]") for bit in range(10)]
    busy, write = reg("busy"), reg("access_write")
    stream_hit = inv(a[9]) & inv(a[8]) & inv(a[7]) & a[6] & inv(a[5])
    write_access = busy & write & stream_hit
    read = busy & inv(write)
    address_zero = full
    for bit in range(10):
        address_zero &= inv(a[bit])

    def offset(number):
        table = full
        for bit in range(4):
            table &= a[bit] if (number >> bit) & 1 else inv(a[bit])
        return table

    needed = {
        "n_stream_write_0": (inv(write_access & inv(a[4])), "stream 0 write access, low (busy, write, stream block, stream 0)"),
        "n_stream_write_1": (inv(write_access & a[4]), "stream 1 write access, low"),
        "n_offset_sent": (inv(offset(11)), "register offset 11 (IMAGES_SENT), low"),
        "n_offset_aborted": (inv(offset(12)), "register offset 12 (IMAGES_ABORTED), low"),
        "n_read": (inv(read), "read access cycle (busy, not write), low"),
        "read_not_id": (read & inv(address_zero), "read access cycle of an address other than the ID"),
    }
    report = [f"# netlist_read.py on {args.netlist}: {len(cells)} instances, {len(value)} nets evaluated "
              f"over {len(order)} access registers", "function            nets (polarity as named)      meaning"]
    tcl = ["# Generated by eco/netlist_read.py from release 1.1's final top netlist; do not edit.",
           "# Nets that carry each function the patch needs, any of which serves."]
    for key, (table, meaning) in needed.items():
        nets = sorted(net for net, known in value.items() if known == table)
        if not nets:
            sys.exit(f"netlist_read: no net carries {key} ({meaning})")
        report.append(f"{key:<19} {' '.join(nets):<29} {meaning}")
        tcl.append(f"set decode({key}) {{{' '.join(nets)}}}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
