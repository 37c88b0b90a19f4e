# ---------------------------------------------------------------------------
# kit_models.py : the platform's cell Verilog models, for Icarus
# ---------------------------------------------------------------------------
import glob
import os
import re

from check_common import CheckError

MODEL_FOLDER = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
MODEL_FILES = ("asap7sc7p5t_AO_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v",
               "asap7sc7p5t_SEQ_RVT_*.v", "asap7sc7p5t_SIMPLE_RVT_*.v", "empty.v")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


# ===========================================================================
# Cells of the models
# ===========================================================================
# Each module of the files, with its pins in order, their directions, and whether it holds a flop
# (one of the kit's altos_dff primitives; its clock gates hold a latch)
def read_cells(folder=MODEL_FOLDER):
    files = []
    for pattern in MODEL_FILES:
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise CheckError(f"no cell model {pattern} in {folder}")
        files.append(found[0])
    cells = {}
    for path in files:
        for name, pins, body in re.findall(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", open(path).read(),
                                           re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            order = [pin.strip() for pin in pins.split(",") if pin.strip()]
            if set(order) != set(directions):
                raise CheckError(f"cannot read the pins of {name} in {path}")
            cells[name] = {"pins": [(pin, directions[pin]) for pin in order],
                           "flop": re.search(r"^\s*altos_dff\w*\s*\(", body, re.M) is not None}
    return files, cells


# The kit has models of its RVT cells only. An LVT or SLVT cell has the function and pins of the RVT
# cell of the same name, so it is simulated as that cell.
def rvt_name(master):
    found = THRESHOLD.match(master)
    return found.group(1) + "R" if found else master


def cell(cells, master):
    return cells.get(rvt_name(master))


# ===========================================================================
# Generated files
# ===========================================================================
def write_threshold_wrappers(path, cells, masters):
    lines = ["// Written by scripts/kit_models.py: LVT and SLVT cells as the kit's RVT models"]
    for master in sorted(masters):
        rvt = rvt_name(master)
        if rvt == master:
            continue
        if rvt not in cells:
            raise CheckError(f"no kit model for {master} ({rvt})")
        pins = cells[rvt]["pins"]
        lines.append(f"module {master} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        lines.append(f"  {rvt} model ({', '.join(f'.{pin}({pin})' for pin, _ in pins)});")
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


# Yosys cannot parse the kit's primitives, so the RTL reads the cells as empty modules
def write_stubs(path, cells):
    lines = ["// Written by scripts/kit_models.py: pins of the kit's cells, no function"]
    for name, item in sorted(cells.items()):
        ports = ", ".join(f"{direction} {pin}" for pin, direction in item["pins"])
        lines.append(f"module {name} ({ports});")
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return path
