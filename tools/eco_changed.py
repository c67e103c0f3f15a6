#!/usr/bin/env python3
"""List the registers whose next state differs between the release and the patched netlist.

Reads the report of an eqcheck run with registers paired by name and search: points. The only
accepted outcome is exit 2 with the single reason points-left, every differing point a register's
data pin paired by the same name, and no point left undecided. Anything else fails.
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
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reasons[0].get("detail", ""))
    if not match:
        fail(f"unparsed reason: {reasons[0].get('detail')!r}")
    differ, undecided = int(match.group(1)), int(match.group(2))

    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis:
        fail("the report has no diagnosis with failing points")
    failing = diagnosis["failing"]
    if undecided or diagnosis.get("undecided") != 0:
        fail(f"{undecided} points are not decided")
    if differ == 0 or diagnosis.get("failing_found") != differ or len(failing) != differ:
        fail(f"{differ} points differ, the diagnosis found {diagnosis.get('failing_found')} and lists {len(failing)}")
    if report.get("comparison", {}).get("differences_truncated"):
        fail("the list of differences is truncated")

    registers = []
    for point in failing:
        golden, candidate = point.get("golden", ""), point.get("candidate", "")
        if golden != candidate:
            fail(f"point {golden} is paired with {candidate}, not by its own name")
        if not golden.endswith(":data"):
            fail(f"point {golden} is not a register's data pin")
        registers.append(golden[: -len(":data")])
    if len(set(registers)) != len(registers):
        fail("a register is listed twice")

    with open(args.output, "w") as file:
        file.write("\n".join(sorted(registers)) + "\n")
    print(f"eco_changed: {len(registers)} registers differ, listed in {args.output}")


if __name__ == "__main__":
    main()
