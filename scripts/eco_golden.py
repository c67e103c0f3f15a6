#!/usr/bin/env python3
"""Add the patched netlist's new registers to the release netlist, held low.

With every register present on both sides, the equivalence checker can pair them by name
and list exactly the registers whose next state differs.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_[A-Z]+$")


def registers(text):
    found = {}
    for master, name, pins in INSTANCE.findall(text):
        if REGISTER.match(master):
            found[name] = (master, dict((pin, net.strip()) for pin, net in PIN.findall(pins)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("output")
    args = parser.parse_args()

    release = open(args.release).read()
    patched = open(args.patched).read()
    old = registers(release)
    new = registers(patched)
    added = sorted(name for name in new if name not in old)
    dropped = sorted(name for name in old if name not in new)
    if dropped:
        sys.exit(f"eco_golden: {len(dropped)} release registers are missing from the patched netlist, first {dropped[0]}")
    if not added:
        sys.exit("eco_golden: the patched netlist adds no register")

    inputs = set()
    for line in re.findall(r"^\s*input\s+([^;]*);", release, re.M):
        inputs.update(part.strip() for part in line.split("]")[-1].split(","))

    lines = ["  wire eco_hold_zero;", "  TIELOx1_ASAP7_75t_R eco_hold_tie (.L(eco_hold_zero));"]
    for index, name in enumerate(added):
        master, pins = new[name]
        clock = pins.get("CLK", "")
        if clock not in inputs:
            sys.exit(f"eco_golden: new register {name} is clocked by {clock or 'nothing'}, not by an input port")
        lines.append(f"  wire eco_hold_q{index};")
        lines.append(f"  {master} {name} (.QN(eco_hold_q{index}), .CLK({clock}), .D(eco_hold_zero));")

    end = release.rstrip().rfind("endmodule")
    if end < 0 or release.count("endmodule") != 1:
        sys.exit("eco_golden: the release netlist must hold exactly one module")
    with open(args.output, "w") as file:
        file.write(release[:end] + "\n".join(lines) + "\nendmodule\n")
    print(f"eco_golden: {len(added)} new registers held low in {args.output}")


if __name__ == "__main__":
    main()
