#!/usr/bin/env python3
"""Hold each clock period of the hand-off constraints to the sign-off limits.

Reads the sign-off configuration (following its includes) for the clock periods
of each mode, in ns, and the hand-off SDC files, in ps, and fails on a clock whose
period differs by more than a femtosecond or that one side lacks.
"""
import argparse
import fnmatch
import re
import sys
import tomllib


def clock_limits(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    clocks = []
    includes = data.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        clocks += clock_limits(path)
    return clocks + data.get("timing", {}).get("clock", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("sdc", nargs="+", help="MODE=FILE, a hand-off SDC in ps")
    args = parser.parse_args()
    limits = clock_limits(args.config)
    if not limits:
        sys.exit(f"{args.config}: no clock limits")
    failures = 0
    for item in args.sdc:
        mode, _, path = item.partition("=")
        with open(path) as handle:
            text = handle.read()
        found = re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)
        if not found:
            sys.exit(f"{path}: no clock")
        for name, period in found:
            # the first entry that names the clock in the mode decides, as in the limits
            entry = next((clock for clock in limits if mode in clock.get("modes", [mode])
                          and any(fnmatch.fnmatchcase(name, pattern) for pattern in clock["name"])), None)
            if entry is None:
                print(f"FAIL {path}: {name} has no period in the limits of mode {mode}")
                failures += 1
                continue
            wanted = entry["period_ns"] * 1000
            if abs(float(period) - wanted) > 1e-3:
                print(f"FAIL {path}: {name} at {float(period):.3f} ps, the limits give {wanted:.3f} ps")
                failures += 1
            else:
                print(f"{mode} {name}: {float(period):.3f} ps as the limits give")
    if failures:
        sys.exit(f"{failures} clock periods differ from the limits")


if __name__ == "__main__":
    main()
