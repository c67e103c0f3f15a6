#!/usr/bin/env python3
"""Fault for the early side of the reset check: the first register of the sequencer takes the core reset pin
straight at its data input, so that a reset reaches it at the edge that launched it."""
import os
import re
import sys

path = sys.argv[1]
with open(path) as netlist:
    text = netlist.read()

instance = re.search(r"\n (SDFH\w+) (\\u_sequencer\.\S+\$_DFF_P_) +\(([^;]*?)\);", text)
if not instance:
    sys.exit(f"raw_reset_register: no sequencer register in {path}")
pins, count = re.subn(r"\.D\([^()]*\)", ".D(core_rst_n)", instance.group(3))
if count != 1:
    sys.exit(f"raw_reset_register: {count} data pins on {instance.group(2)}")
text = text[:instance.start(3)] + pins + text[instance.end(3):]
with open(path + ".fault", "w") as out:
    out.write(text)
os.replace(path + ".fault", path)
print(f"fault: {instance.group(2)[1:]} takes core_rst_n at its data input")
