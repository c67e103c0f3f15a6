#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write simulation models of the ASAP7 cells that a netlist uses.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--skip", nargs="*", default=[], help="model files whose modules are not written again")
args = parser.parse_args()

model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
model_files = sorted(name for name in os.listdir(model_dir) if name.startswith("asap7sc7p5t_")) + ["empty.v"]

# kit models, which exist for RVT only
modules = {}
primitives = {}
for name in model_files:
    text = open(os.path.join(model_dir, name)).read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives[match.group(1)] = match.group(0)

skipped = set()
for name in args.skip:
    skipped.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))

used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", open(args.netlist).read(), re.M)))
missing = [f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in modules and f"{base}_ASAP7_75t_{vt}" not in skipped]
if missing:
    sys.exit(f"cell_models: no model for {', '.join(missing)}")

with open(args.output, "w") as out:
    for body in primitives.values():
        out.write(body + "\n\n")
    for base, vt in used:
        name = f"{base}_ASAP7_75t_{vt}"
        if name in skipped:
            continue
        body = modules[base].replace(f"{base}_ASAP7_75t_R", name, 1)
        # flop outputs change 10 ps after the edge, so that a flop behind a deeper clock tree never
        # samples data launched by the same edge, whatever order the simulator evaluates the buffers in
        if re.match(r"(SDF|DFF|ASYNC)", base):
            body = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", body)
        out.write(f"`timescale 1ns/1ps\n`celldefine\n{body}\n`endcelldefine\n\n")

print(f"cell_models: {len(used)} cells written to {args.output}")
