"""Change of the flat register clock arrivals from release 1.1 to the ECO'd top (DR-26).

Reads the clock check's arrival files (scripts/clock_report.tcl, one line a register clock pin) of
both tops at one corner, and the ECO'd top's DEF for the leaf net of each top-level register. Prints
the skew of clk_core (latest less earliest arrival over all registers of both levels) before and after,
and the leaf nets whose registers moved most, by their mean change. Every register of one file must be
in the other.
"""
import argparse
import re
import sys
from collections import defaultdict


def arrivals(path, corner, clock):
    found = {}
    for line in open(path):
        match = re.match(rf"{corner} {clock} register \{{?(.+?)\}}? ([-0-9.]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if not found:
        sys.exit(f"skew_diff: no {clock} register arrivals at {corner} in {path}")
    return found


def leaf_nets(def_file):
    text = open(def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    leaf = {}
    for entry in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or "USE CLOCK" not in entry:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            leaf[f"{inst.replace(chr(92), '')}/{pin}"] = match.group(1)
    return leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    before = arrivals(args.before, args.corner, args.clock)
    after = arrivals(args.after, args.corner, args.clock)
    if set(before) != set(after):
        sys.exit(f"skew_diff: {len(set(before) ^ set(after))} registers are in one file only")
    skew_before = max(before.values()) - min(before.values())
    skew_after = max(after.values()) - min(after.values())
    print(f"# {args.clock} at {args.corner}, {len(before)} registers of both levels, ps")
    print(f"skew before {skew_before:.1f}, after {skew_after:.1f}, change {skew_after - skew_before:+.1f}")
    print(f"earliest before {min(before.values()):.1f}, after {min(after.values()):.1f}; "
          f"latest before {max(before.values()):.1f}, after {max(after.values()):.1f}")
    changes = [after[pin] - before[pin] for pin in before]
    print(f"register change: min {min(changes):+.2f}, max {max(changes):+.2f}, "
          f"{sum(1 for change in changes if abs(change) >= 0.05)} registers moved by 0.05 ps or more")
    leaf = leaf_nets(args.def_file)
    by_leaf = defaultdict(list)
    for pin in before:
        by_leaf[leaf.get(pin, "(lane or unnamed)")].append(after[pin] - before[pin])
    ranked = sorted(by_leaf.items(), key=lambda item: -abs(sum(item[1]) / len(item[1])))
    print(f"{'leaf net':<40} {'registers':>9} {'mean change':>11} {'max change':>10}")
    for net, deltas in ranked[:args.top]:
        print(f"{net:<40} {len(deltas):>9} {sum(deltas) / len(deltas):>+11.2f} {max(deltas, key=abs):>+10.2f}")


if __name__ == "__main__":
    main()
