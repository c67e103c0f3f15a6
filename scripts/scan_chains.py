#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--settings", default="flow/settings.tcl")
args = parser.parse_args()

settings = dict(re.findall(r"^set (core_chains|fab_chains|chain_limit) (\d+)", open(args.settings).read(), re.M))
core_chains = int(settings["core_chains"])
chain_count = core_chains + int(settings["fab_chains"])
chain_limit = int(settings["chain_limit"])

text = open(args.netlist).read()
body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
if ports is None or int(ports.group(1)) + 1 != chain_count:
    sys.exit(f"scan_chains: scan_in is not {chain_count} bits wide in {args.netlist}")

# instances and their single-net pins
loads = defaultdict(list)
drivers = {}
instances = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
for match in statement.finditer(body):
    master, name, pins = match.groups()
    pin_nets = {pin: net for pin, net in connection.findall(pins)}
    instances[name] = (master, pin_nets)
    for pin, net in pin_nets.items():
        if pin in ("Y", "QN", "GCLK"):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def kind(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("SDFH"):
        return "scan"
    if master.startswith("ICG"):
        return "gate"
    return "other"


# scan inputs and scan_out ports reached from a net through buffers and inverters
def next_on_chain(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append((net, inversions))
        for name, pin in loads[net]:
            master, pin_nets = instances[name]
            if kind(master) == "scan" and pin == "SI":
                found.append((name, inversions))
            elif kind(master) in ("buffer", "inverter") and "Y" in pin_nets:
                pending.append((pin_nets["Y"], inversions + (kind(master) == "inverter")))
    return found


# clock port behind a clock pin, through the tree and its gates
def clock_root(net):
    for _ in range(64):
        if net in ("core_clk", "fab_clk"):
            return net
        if net not in drivers:
            return None
        master, pin_nets = instances[drivers[net][0]]
        net = pin_nets.get("CLK" if kind(master) == "gate" else "A")
        if net is None or kind(master) not in ("buffer", "inverter", "gate"):
            return None
    return None


faults = []
chains = []
on_chain = {}
for chain in range(chain_count):
    domain = "core_clk" if chain < core_chains else "fab_clk"
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    while True:
        found = next_on_chain(net)
        if len(found) != 1:
            faults.append(f"chain {chain}: {len(found)} successors after {length} flops, at net {net}")
            length = None
            break
        name, link_inversions = found[0]
        inversions += link_inversions
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends on {name}")
                length = None
            break
        if name in on_chain:
            faults.append(f"chain {chain} meets {name} again, first seen on chain {on_chain[name]}")
            length = None
            break
        on_chain[name] = chain
        master, pin_nets = instances[name]
        root = clock_root(pin_nets.get("CLK", ""))
        if root != domain:
            faults.append(f"chain {chain}: {name} is clocked from {root}, not {domain}")
        length += 1
        inversions += 1
        net = pin_nets.get("QN")
        if net is None:
            faults.append(f"chain {chain}: {name} has no QN net")
            length = None
            break
    if length is not None and not 0 < length <= chain_limit:
        faults.append(f"chain {chain} holds {length} flops, the limit is {chain_limit}")
    chains.append((chain, domain, length, inversions % 2))

unchained = [name for name, (master, pin_nets) in instances.items() if kind(master) == "scan" and name not in on_chain]
if unchained:
    faults.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")

with open(args.output, "w") as out:
    for chain, domain, length, inverts in chains:
        if length is not None:
            out.write(f"{chain} {domain} {length} {inverts}\n")
            print(f"chain {chain:2d} {domain:8s} {length:4d} flops, {'inverting' if inverts else 'non-inverting'}")

if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(f"scan_chains: {len(faults)} faults")
print(f"scan_chains: {len(chains)} chains, {len(on_chain)} flops")
