# ---------------------------------------------------------------------------
# utilization.py : flat utilization of ctb_top and lane fill
# ---------------------------------------------------------------------------
# Run in OpenROAD's Python: openroad -python -no_init -no_splash -exit scripts/utilization.py ...
import argparse

from check_common import (CheckError, area_um2, is_fill_or_decap, is_macro, is_standard_cell,
                          read_block, run, verdict)

NAME = "utilization"


def measure(block, lane_master):
    dbu = block.getDataBase().getTech().getDbUnitsPerMicron()
    figures = {"cells_um2": 0.0, "taps_um2": 0.0, "srams_um2": 0.0, "srams": 0, "lanes": 0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == lane_master:
            figures["lanes"] += 1
        elif is_macro(master):
            figures["srams"] += 1
            figures["srams_um2"] += area_um2(master, dbu)
        elif is_standard_cell(master) and not is_fill_or_decap(master):
            figures["cells_um2"] += area_um2(master, dbu)
            if master.getType() == "CORE_WELLTAP":
                figures["taps_um2"] += area_um2(master, dbu)
        else:
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            figures["unplaced"] += 1
    core = block.getCoreArea()
    figures["core_um2"] = core.dx() * core.dy() / float(dbu) / dbu
    figures["core_size"] = (core.dx() / float(dbu), core.dy() / float(dbu))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="ctb_top database")
    parser.add_argument("--lane", required=True, help="ctb_lane database")
    parser.add_argument("--lane-master", default="ctb_lane")
    parser.add_argument("--low", type=float, default=51.5, help="lowest flat utilization, percent")
    parser.add_argument("--high", type=float, default=53.0, help="highest flat utilization, percent")
    parser.add_argument("--lane-fill", type=float, default=70.0, help="largest fill of the lane's core, percent")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--srams", type=int, default=10)
    arguments = parser.parse_args()
    LIMIT[0] = f"{arguments.low:g}% to {arguments.high:g}%; lane fill {arguments.lane_fill:g}%"

    _, top = read_block(arguments.top)
    _, lane = read_block(arguments.lane)
    top_figures = measure(top, arguments.lane_master)
    lane_figures = measure(lane, arguments.lane_master)

    # Structure
    lanes = top_figures["lanes"]
    srams = top_figures["srams"] + lanes * lane_figures["srams"]
    if lanes != arguments.lanes or srams != arguments.srams:
        raise CheckError(f"expected {arguments.lanes} lanes and {arguments.srams} SRAMs, found {lanes} and {srams}")
    for level, figures in (("ctb_top", top_figures), ("ctb_lane", lane_figures)):
        if figures["unplaced"]:
            raise CheckError(f"{level} has {figures['unplaced']} unplaced instances")

    # Flat figure
    cells = top_figures["cells_um2"] + lanes * lane_figures["cells_um2"]
    sram_area = top_figures["srams_um2"] + lanes * lane_figures["srams_um2"]
    flat = 100.0 * (cells + sram_area) / top_figures["core_um2"]
    lane_fill = 100.0 * (lane_figures["cells_um2"] + lane_figures["srams_um2"]) / lane_figures["core_um2"]

    print(f"{'level':<10} {'core (um)':>17} {'core_um2':>10} {'cells_um2':>10} {'taps_um2':>9} "
          f"{'srams':>5} {'sram_um2':>9}")
    for level, figures in (("ctb_top", top_figures), ("ctb_lane", lane_figures)):
        width, height = figures["core_size"]
        print(f"{level:<10} {width:>8.2f} x {height:<6.2f} {figures['core_um2']:>10.1f} {figures['cells_um2']:>10.1f} "
              f"{figures['taps_um2']:>9.1f} {figures['srams']:>5d} {figures['srams_um2']:>9.1f}")
    print(f"flat: cells {cells:.1f} um2 (top and {lanes} lanes, taps included, fill and decap not), "
          f"{srams} SRAMs {sram_area:.1f} um2, over the top's core {top_figures['core_um2']:.1f} um2: {flat:.1f}%")
    print(f"lane fill: cells and SRAMs over the lane's core: {lane_fill:.1f}% (limit {arguments.lane_fill:g}%)")

    passed = arguments.low <= flat <= arguments.high and lane_fill <= arguments.lane_fill
    return verdict(NAME, passed, f"{flat:.1f}%, lane fill {lane_fill:.1f}%", LIMIT[0])


LIMIT = ["51.5% to 53% flat; lane fill 70%"]

if __name__ == "__main__":
    run(NAME, lambda: LIMIT[0], main)
