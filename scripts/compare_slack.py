#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys


def load(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"{path}: unreadable line {line.strip()!r}")
            figures[(words[0], words[1])] = float(words[2])
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def differs(first, second, above, below):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return second - first > above or first - second > below


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--pessimism", type=float, help="ps that the candidate may lie below the reference, if not the tolerance")
parser.add_argument("--skip", nargs="*", default=[], help="ports left out, each with its reason in the caller")
parser.add_argument("--label", default="")
parser.add_argument("--signoff", help="report.json of a sign-off run")
parser.add_argument("--layout", help="the DEF that the sign-off run must have read")
parser.add_argument("--key", help="MODE_CORNER of the sign-off figures")
args = parser.parse_args()

reference = {key: value for key, value in load(args.reference).items() if key[0] not in args.skip}
candidate = {key: value for key, value in load(args.candidate).items() if key[0] not in args.skip}
below = args.tolerance if args.pessimism is None else args.pessimism
faults = []
if set(reference) != set(candidate):
    faults.append(f"ports differ: {sorted(set(reference) ^ set(candidate))[:5]}")
worst = 0.0
for key in sorted(set(reference) & set(candidate)):
    first, second = reference[key], candidate[key]
    if differs(first, second, args.tolerance, below):
        faults.append(f"{key[0]} {key[1]}: {first:.3f} against {second:.3f} ps")
    if not math.isinf(first) and not math.isinf(second):
        worst = max(worst, abs(first - second))

if ("all", "setup") in reference:
    print(f"{args.label}: worst setup {reference['all', 'setup']:.2f} and {candidate['all', 'setup']:.2f} ps, "
          f"hold {reference['all', 'hold']:.2f} and {candidate['all', 'hold']:.2f} ps")
print(f"{args.label}: {len(reference)} figures, the largest difference {worst:.4f} ps "
      f"(at most {args.tolerance} ps above and {below} ps below)")

# sign-off's own record tolerance, 2% of the period, since it extracts and reads its libraries on its own
if args.signoff:
    report = None
    if os.path.exists(args.signoff):
        with open(args.signoff) as handle:
            report = json.load(handle)
        # an ECO's report also names the start layout, so the input is found by its whole path
        layout = os.path.normpath(args.layout)
        layouts = [value for name, value in report.get("inputs", {}).items() if os.path.normpath(name) == layout]
        if layouts != [digest(args.layout)]:
            report = None
    if report is None:
        faults.append(f"no sign-off report of this layout at {args.signoff}")
    else:
        figures = report["figures"]
        allowed = 0.02 * figures["period_ns"] * 1000
        for check in ("setup", "hold"):
            name = f"{check}_slack_{args.key}_ns"
            if name not in figures:
                faults.append(f"sign-off report has no {name}")
                continue
            signoff = figures[name] * 1000
            print(f"{args.label}: sign-off {check} {signoff:.2f} ps, hand-off {candidate['all', check]:.2f} ps")
            if abs(signoff - candidate["all", check]) > allowed:
                faults.append(f"{check} differs from sign-off's {signoff:.2f} ps by more than {allowed:.1f} ps")

if faults:
    print("\n".join(f"{args.label}: {fault}" for fault in faults[:20]))
    sys.exit(f"{args.label}: {len(faults)} figures differ")
