"""Splice the ECO route's wiring of the changed nets into the patched DEF.

eco/route.tcl routes the changed nets in a scratch database in which every other net is special; its
DEF therefore holds regular wiring only on the changed nets. This replaces each of them,
by name, in the patched DEF (eco/patch.tcl), whose other nets keep their release 1.1 wiring as written.
A changed net missing from either file, or any other net in the scratch's NETS, stops the script.
"""
import argparse
import re
import sys


def net_entries(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("splice: no NETS section")
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", text[body_start:end], re.S | re.M):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, body_start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    changed = open(args.changed).read().split()
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    _, body_start, end, patched_entries, order = net_entries(patched)
    _, _, _, routed_entries, _ = net_entries(routed)
    extra = sorted(name for name in set(routed_entries) - set(changed) if "ROUTED" in routed_entries[name])
    if extra:
        sys.exit(f"splice: the routed DEF has wiring on {len(extra)} nets that are not changed nets, such as {extra[:3]}")
    for name in changed:
        if name not in patched_entries:
            sys.exit(f"splice: changed net {name} is not in the patched DEF")
        if name not in routed_entries:
            sys.exit(f"splice: changed net {name} was not routed")
        if "ROUTED" not in routed_entries[name]:
            sys.exit(f"splice: changed net {name} has no wiring in the routed DEF")
    changed_set = set(changed)
    body = "\n".join(routed_entries[name] if name in changed_set else patched_entries[name] for name in order)
    with open(args.out, "w") as handle:
        handle.write(patched[:body_start] + body + patched[end:])
    print(f"splice: {len(changed)} changed nets spliced into {len(order)} nets")


if __name__ == "__main__":
    main()
