#!/usr/bin/env python3
# Liberty view with one output's late clock-to-output arc made slower

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("--pin", required=True)
parser.add_argument("--add", type=float, required=True, help="ps added to each delay of the arc")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Find the pin's late arc: the rising_edge group without an sdf_cond
lines = open(args.lib).read().splitlines()
start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)', line)), None)
if start is None:
    sys.exit(f"views_slow_arc: no pin {args.pin} in {args.lib}")
depth = 0
groups = []
for index in range(start, len(lines)):
    if re.match(r"\s*timing\(\)", lines[index]) and depth == 1:
        groups.append([index, None])
    depth += lines[index].count("{") - lines[index].count("}")
    if groups and groups[-1][1] is None and depth == 1:
        groups[-1][1] = index
    if depth == 0:
        break
late = [(first, last) for first, last in groups
        if any("rising_edge" in line for line in lines[first:last])
        and not any("sdf_cond" in line for line in lines[first:last])]
if len(late) != 1:
    sys.exit(f"views_slow_arc: {len(late)} late clock-to-output arcs at {args.pin}")

# Add to the delay tables, not to the transitions
first, last = late[0]
table = None
changed = 0
for index in range(first, last):
    opened = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", lines[index])
    if opened:
        table = opened.group(1)
    if table in ("cell_rise", "cell_fall") and '"' in lines[index]:
        lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + args.add:g}", lines[index])
        changed += 1
if not changed:
    sys.exit(f"views_slow_arc: no delay table in the late arc of {args.pin}")
open(args.output, "w").write("\n".join(lines) + "\n")
print(f"views_slow_arc: {changed} table rows of {args.pin} made {args.add:g} ps slower")
