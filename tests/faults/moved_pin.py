#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
text = open(path).read()

# sd_valid moves one pin pitch along the west edge
entry = re.search(r"^    - sd_valid \+ NET sd_valid.*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)
if entry is None:
    sys.exit(f"moved_pin: sd_valid is not placed in {path}")
step = 144
kind, x, y = entry.groups()
moved = entry.group(0).replace(f"+ {kind} ( {x} {y} )", f"+ {kind} ( {x} {int(y) + step} )")
text = text[:entry.start()] + moved + text[entry.end():]
open(path, "w").write(text)
print(f"fault: sd_valid moved {step} units along the west edge")
