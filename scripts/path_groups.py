#!/usr/bin/env python3
"""Group the worst setup paths of a timing report by the units they start and end in.

Reads the JSON path reports written by worst_paths.tcl, one a clock period, and prints
a table with each group's failing paths and worst slack at each period, and for the
group's worst path in the last report its stages, launch time, cell and wire delay,
largest fanout and Vt mix.
"""
import argparse
import json
import re
import sys

PORT_CLASSES = ("sd_", "dec_", "ahb_", "scan_", "core_rst", "fab_rst")


def unit(pin):
    name = pin.split("/")[0]
    for prefix in PORT_CLASSES:
        if name.startswith(prefix):
            return re.sub(r"\[\d+\]$", "[*]", name)
    top = re.split(r"[./]", name)[0]
    if "$" in top or top.startswith("_"):
        return "top"
    return top


def vt(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def net_fanouts(path, wanted):
    """Sinks of each wanted net, counted from the NETS section of a DEF."""
    fanouts = {}
    inside = False
    name = None
    pins = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                pins = 0
                wiring = False
            # the connections come first, then the wiring, whose points are in parentheses too
            if not wiring:
                head = text.split("+")[0]
                pins += head.count("( ")
                wiring = "+" in text
            if text.endswith(";") and name is not None:
                if name in wanted:
                    fanouts[name] = pins - 1
                name = None
    return fanouts


def describe(check, fanouts):
    points = check["source_path"]
    cell = wire = 0.0
    fanout = 0
    stages = 0
    flavours = {}
    previous = None
    for point in points:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cell += step
                stages += 1
                kind = vt(point["cell"])
                flavours[kind] = flavours.get(kind, 0) + 1
            else:
                wire += step
        fanout = max(fanout, fanouts.get(point.get("net", ""), 0))
        previous = point
    launch = points[0]["arrival"] if points else 0.0
    return {"stages": stages, "launch_ps": launch * 1e12, "cell_ps": cell * 1e12, "wire_ps": wire * 1e12, "fanout": fanout, "vt": flavours}


def load(path):
    with open(path) as handle:
        text = handle.read()
    # the timer's warnings come ahead of the report
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"{path}: no path report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit(f"{path}: no paths")
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+",
                        help="PERIOD=REPORT.json; the groups are those of every report, and each group's worst path "
                             "is described from the last report that has it")
    parser.add_argument("--def", dest="layout", help="the layout's DEF, for the fanout of the nets on each worst path")
    args = parser.parse_args()
    periods = []
    for item in args.reports:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give PERIOD=REPORT.json")
        periods.append((label, load(path)))
    groups = {}
    for index, (label, checks) in enumerate(periods):
        for check in checks:
            key = (unit(check["startpoint"]), unit(check["endpoint"]), check.get("source_clock", ""))
            group = groups.setdefault(key, {"worst": [None] * len(periods), "failing": [0] * len(periods), "path": [None] * len(periods)})
            slack = check["slack"] * 1e12
            if group["worst"][index] is None or slack < group["worst"][index]:
                group["worst"][index] = slack
                group["path"][index] = check
            if slack < 0:
                group["failing"][index] += 1
    wanted = set()
    for group in groups.values():
        for check in group["path"]:
            if check is not None:
                wanted.update(point.get("net", "") for point in check["source_path"])
    fanouts = net_fanouts(args.layout, wanted) if args.layout else {}
    order = sorted(groups.items(), key=lambda item: min(s for s in item[1]["worst"] if s is not None))
    heads = [f"slack {label}" for label, _ in periods] + [f"failing {label}" for label, _ in periods]
    print("| start | end | clock | " + " | ".join(heads) + " | stages | launch ps | cell ps | wire ps | fanout | Vt | worst path |")
    print("|" + "---|" * (9 + len(heads)))
    for (start, end, clock), group in order:
        last = next(path for path in reversed(group["path"]) if path is not None)
        info = describe(last, fanouts)
        slacks = ["" if s is None else f"{s:+.1f}" for s in group["worst"]]
        failing = [str(n) for n in group["failing"]]
        mix = " ".join(f"{k} {v}" for k, v in sorted(info["vt"].items()))
        print(f"| {start} | {end} | {clock} | " + " | ".join(slacks + failing) +
              f" | {info['stages']} | {info['launch_ps']:.1f} | {info['cell_ps']:.1f} | {info['wire_ps']:.1f} | {info['fanout']} | {mix} |"
              f" {last['startpoint']} -> {last['endpoint']} |")


if __name__ == "__main__":
    main()
