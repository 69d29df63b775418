#!/usr/bin/env python3
# Abstract with one pin moved along its edge

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, required=True, help="shift in um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Shift the rectangles between the pin's PIN and END lines
lines = open(args.lef).read().splitlines()
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words == ["PIN", args.pin]:
        inside = True
    elif words == ["END", args.pin]:
        inside = False
    match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
    if inside and match:
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
        lines[index] = f"{match.group(1)}{x0 + args.dx:.3f} {y0:.3f} {x1 + args.dx:.3f} {y1:.3f}{match.group(6)}"
        moved += 1
if not moved:
    sys.exit(f"views_moved_pin: no rectangle of pin {args.pin} in {args.lef}")
open(args.output, "w").write("\n".join(lines) + "\n")
print(f"views_moved_pin: {moved} rectangles of {args.pin} moved by {args.dx} um")
