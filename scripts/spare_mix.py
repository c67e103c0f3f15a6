#!/usr/bin/env python3
"""Ranks the cell kinds of a synthesized netlist and derives the spare island's gate mix from it.

Each gate class that a small metal-only change needs is served by its most used kind in the netlist, in LVT, and the
class with the most gates gets two cells. With --check, the mix of the layout
settings must equal the derived one.
"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("inv", r"INVx"),
    ("ao", r"AO\d+x"),
    ("oa", r"OA\d+x"),
    ("and2", r"AND2x"),
    ("or2", r"OR2x"),
    ("nor2", r"NOR2x"),
    ("nand2", r"NAND2x"),
    ("xor2", r"XOR2x"),
    ("buf", r"BUFx"),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")


def kinds_of(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(?:L|R|SL)\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def derive(counts):
    gates = {kind: count for kind, count in counts.items() if not SEQUENTIAL.match(kind) and not TIE.match(kind)}
    total = sum(gates.values())
    classes = {}
    for name, prefix in CLASSES:
        members = {kind: count for kind, count in gates.items() if re.match(prefix + r"\d", kind)}
        if not members:
            raise SystemExit(f"spare_mix: the netlist has no {name} gate")
        classes[name] = members
    largest = max(classes, key=lambda name: sum(classes[name].values()))
    mix = []
    for name, members in classes.items():
        kind = max(members, key=lambda k: (members[k], k))
        share = sum(members.values()) / total
        copies = 2 if name == largest else 1
        for index in range(copies):
            role = f"{name}{index}" if copies > 1 else name
            if name in ("ao", "oa"):
                role = kind.split("x")[0].lower()
            mix.append((role, f"{kind}_ASAP7_75t_L", members[kind], share))
    return mix, total


def settings_mix(path):
    text = open(path).read()
    match = re.search(r"set spare_gates \{(.*?)\}", text, re.S)
    if not match:
        raise SystemExit(f"spare_mix: {path} sets no spare_gates")
    words = match.group(1).split()
    return sorted(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--check", metavar="SETTINGS")
    args = parser.parse_args()

    counts = kinds_of(args.netlist)
    if not counts:
        raise SystemExit(f"spare_mix: no cell found in {args.netlist}")
    mix, total = derive(counts)
    print(f"{total} gates in {args.netlist}")
    for kind, count in counts.most_common(12):
        print(f"  {kind:12s} {count:6d}")
    print("island mix:")
    for role, master, count, share in mix:
        print(f"  {role:6s} {master:24s} {count:6d} of its kind, class {100 * share:4.1f}% of the gates")

    if args.check:
        derived = sorted((role, master) for role, master, _, _ in mix)
        if derived != settings_mix(args.check):
            print(f"FAIL the mix of {args.check} is not the one derived from {args.netlist}")
            return 1
        print(f"the mix of {args.check} is the derived one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
