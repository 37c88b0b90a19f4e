"""Masks and nets that the metal-only change touched: release 1.1's final DEF against the ECO'd one.

Every net's wiring is compared as written (routing statements of the NETS section); a net whose
wiring differs counts each of its layers (wires and vias) in the old and the new wiring as changed.
Special nets (supply grid) and components are compared as whole sections. Prints a table of layers
with the shapes removed and added, and the nets and connections changed.
"""
import argparse
import re
import sys
from collections import Counter


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"masks: no {name} section")
    return text[start:end]


def nets(text):
    found = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*(?:NETS \d+\s+)?- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        head, _, routing = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        found[name] = (pins, " ".join(routing.split()))
    return found


def layers(routing):
    count = Counter()
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.split()
        if not tokens:
            continue
        count[tokens[0]] += 1
        for via in re.findall(r"\)\s+(VIA\w+|\w+_VIA\w*)", statement):
            count[via] += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before_text = open(args.before).read()
    after_text = open(args.after).read()
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        same = section(before_text, name) == section(after_text, name)
        print(f"{name:<12} {'unchanged' if same else 'CHANGED'}")
    before = nets(before_text)
    after = nets(after_text)
    removed, added = Counter(), Counter()
    rewired = connected = 0
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ((), ""))
        new = after.get(name, ((), ""))
        if old[0] != new[0]:
            connected += 1
        if old[1] != new[1]:
            rewired += 1
            removed.update(layers(old[1]))
            added.update(layers(new[1]))
    print(f"nets         {len(after)} in the ECO'd top, {len(set(after) - set(before))} new, "
          f"{connected} with changed connections, {rewired} with changed wiring")
    print(f"{'layer':<10} {'statements before':>18} {'after':>8}")
    for layer in sorted(set(removed) | set(added)):
        print(f"{layer:<10} {removed[layer]:>18} {added[layer]:>8}")
    print("masks changed: " + " ".join(sorted(set(removed) | set(added))))


if __name__ == "__main__":
    main()
