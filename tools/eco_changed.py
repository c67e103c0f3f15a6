#!/usr/bin/env python3
"""List the registers whose next state differs between the release and the patched netlist.

Reads the report of an eqcheck run with registers paired by name and search: points. The only
accepted outcome is exit 2 with the single reason points-left, no point left undecided, and the
reason's own list of points complete, each one a 'differs' entry for a register's data pin paired
by its own name. Anything else fails.

The registers are taken from the verdict's list, not from the report's diagnosis: on a design
of this size the diagnosis looks only at points near the first difference, and need not list
every point that differs. Where the diagnosis lists a point, that point must also stand in the
verdict's list.
"""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"eco_changed: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("exit_code", help="file holding the checker's exit code")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        code = int(open(args.exit_code).read().strip())
    except (OSError, ValueError) as error:
        fail(f"no exit code of the checker: {error}")
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"no readable report: {error}")

    if code != 2 or report.get("exit_code") != 2:
        fail(f"the checker exited {code} (report: {report.get('exit_code')}), where only 2 with points left is accepted")
    if report.get("verdict") != "INCONCLUSIVE":
        fail(f"verdict {report.get('verdict')}, not INCONCLUSIVE")
    reasons = report.get("reasons") or []
    codes = [reason.get("code") for reason in reasons]
    if codes != ["points-left"]:
        fail(f"reasons {codes}, where only points-left is accepted")
    reason = reasons[0]
    match = re.fullmatch(r"under the pairs that names give, (\d+) compare points seem to differ and (\d+) are not decided",
                         reason.get("detail", ""))
    if not match:
        fail(f"unparsed reason: {reason.get('detail')!r}")
    differ, undecided = int(match.group(1)), int(match.group(2))
    if undecided:
        fail(f"{undecided} points are not decided")
    if differ == 0:
        fail("no point differs")
    if report.get("comparison", {}).get("differences_truncated"):
        fail("the list of differences is truncated")

    objects = reason.get("objects")
    if not isinstance(objects, list):
        fail("the reason lists no points")
    if reason.get("objects_count") != differ or len(objects) != differ:
        fail(f"{differ} points differ, the reason counts {reason.get('objects_count')} and lists {len(objects)}")

    points = set()
    for entry in objects:
        found = re.fullmatch(r"differs (\S+)", entry) if isinstance(entry, str) else None
        if not found:
            fail(f"unparsed point: {entry!r}")
        point = found.group(1)
        if not point.endswith(":data"):
            fail(f"point {point} is not a register's data pin")
        if point in points:
            fail("a register is listed twice")
        points.add(point)
    registers = [point[: -len(":data")] for point in points]

    # the diagnosis is partial, but a point that it shows to differ must be one of the verdict's
    diagnosis = report.get("diagnosis")
    confirmed = 0
    if isinstance(diagnosis, dict):
        for point in diagnosis.get("failing") or []:
            golden, candidate = point.get("golden", ""), point.get("candidate", "")
            if golden != candidate:
                fail(f"the diagnosis pairs point {golden} with {candidate}, not by its own name")
            if golden not in points:
                fail(f"the diagnosis shows point {golden} to differ, which the verdict does not list")
            confirmed += 1

    with open(args.output, "w") as file:
        file.write("\n".join(sorted(registers)) + "\n")
    print(f"eco_changed: {len(registers)} registers differ, listed in {args.output} "
          f"({confirmed} of them with a difference shown by the diagnosis)")


if __name__ == "__main__":
    main()
