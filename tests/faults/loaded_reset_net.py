#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1]

# the core reset synchronizer's output net takes 100 fF more at its driver, which slows the fall of sd_ready and dec_valid
added = 0.1
names = {}
loaded = []


def load(net):
    for line in net:
        pin = re.match(r"^\*I \*(\d+):(Q|QN) O ", line)
        if pin and names.get(pin.group(1), "").startswith("u_core_reset.rst_n"):
            break
    else:
        return net
    node = f"*{pin.group(1)}:{pin.group(2)}"
    header = net[0].split()
    net[0] = f"*D_NET {header[1]} {float(header[2]) + added:g}\n"
    caps = [int(line.split()[0]) for line in net[net.index("*CAP\n"):] if re.match(r"^\d+ ", line)]
    end = net.index("*RES\n") if "*RES\n" in net else len(net) - 1
    net.insert(end, f"{max(caps, default=0) + 1} {node} {added:g}\n")
    loaded.append(f"{names[pin.group(1)]}/{pin.group(2)}")
    return net


net = []
section = None
with open(path) as spef, open(path + ".fault", "w") as out:
    for line in spef:
        if net:
            net.append(line)
            if line.startswith("*END"):
                out.writelines(load(net))
                net = []
            continue
        if line.startswith("*D_NET "):
            net = [line]
            continue
        if line.startswith("*"):
            section = {"*NAME_MAP\n": "names", "*PORTS\n": "ports"}.get(line, section)
        entry = re.match(r"^\*(\d+) (\S+)$", line)
        if entry and section == "names":
            names[entry.group(1)] = entry.group(2).replace("\\", "")
        out.write(line)

if len(loaded) != 1:
    os.remove(path + ".fault")
    sys.exit(f"loaded_reset_net: {len(loaded)} nets driven by u_core_reset.rst_n in {path}")
os.replace(path + ".fault", path)
print(f"fault: {added * 1000:.0f} fF added at {loaded[0]}")
