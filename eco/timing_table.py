"""Table of slack before and after the ECO, from eco/timing.tcl's reports (ps).

Each of the twelve reports (two tops, two modes, three corners) must be present and complete; a
missing file or figure stops the script.
"""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
KEYS = ("setup", "hold", "counters_setup", "counters_hold", "read_data_setup", "read_data_hold")


def read(folder, mode, corner):
    path = os.path.join(folder, f"timing.{mode}.{corner}.txt")
    if not os.path.isfile(path):
        sys.exit(f"timing_table: {path} is missing")
    figures = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        key, value = line.split()
        figures[key] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    print(f"# slack in ps; before: {args.before}, after: {args.after}")
    print(f"{'mode':<6} {'corner':<6} {'figure':<16} {'before':>8} {'after':>8} {'change':>8}")
    for mode in MODES:
        for corner in CORNERS:
            before = read(args.before, mode, corner)
            after = read(args.after, mode, corner)
            for key in KEYS:
                if key not in before or key not in after:
                    sys.exit(f"timing_table: {key} missing for {mode} {corner}")
                print(f"{mode:<6} {corner:<6} {key:<16} {before[key]:8.1f} {after[key]:8.1f} {after[key] - before[key]:+8.1f}")
            for key in ("clear_setup", "clear_hold"):
                if key not in after:
                    sys.exit(f"timing_table: {key} missing for {mode} {corner} after the ECO")
                print(f"{mode:<6} {corner:<6} {key:<16} {'':>8} {after[key]:8.1f}")


if __name__ == "__main__":
    main()
