#!/usr/bin/env python3
"""Clip a block's LEF obstructions to its L-shaped outline."""

import argparse
import re
import sys


def read_die_area(config):
    """Return the die polygon of the flow settings as a list of points."""
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(.*)", line)
            if match:
                values = [float(value) for value in match.group(1).split()]
                return list(zip(values[0::2], values[1::2]))
    sys.exit(f"clip_lef: no DIE_AREA in {config}")


def notch_of(points):
    """Return the missing corner of an L polygon as (x0, y0, x1, y1)."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"clip_lef: the die is not an L: {points}")
    corners = {(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])}
    missing = corners - set(points)
    if len(missing) != 1:
        sys.exit(f"clip_lef: the die is not an L: {points}")
    corner_x, corner_y = missing.pop()
    x0, x1 = sorted((corner_x, xs[1]))
    y0, y1 = sorted((corner_y, ys[1]))
    return x0, y0, x1, y1


def subtract(rect, notch):
    """Return the parts of rect outside the notch."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    parts = []
    if x0 < nx0:
        parts.append((x0, y0, nx0, y1))
    if x1 > nx1:
        parts.append((nx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, nx0), min(x1, nx1)
    if y0 < ny0:
        parts.append((middle_x0, y0, middle_x1, ny0))
    if y1 > ny1:
        parts.append((middle_x0, ny1, middle_x1, y1))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--config", required=True, help="flow settings with DIE_AREA")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    notch = notch_of(read_die_area(args.config))
    print("clip_lef: notch x %.3f to %.3f, y %.3f to %.3f" % (notch[0], notch[2], notch[1], notch[3]))

    # Clip the rectangles of the OBS section only; pins must lie outside
    lines = open(args.lef).read().splitlines()
    output = []
    in_obs = False
    clipped = 0
    pins_in_notch = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not match:
            output.append(line)
            continue
        indent = match.group(1)
        rect = tuple(float(value) for value in match.groups()[1:])
        parts = subtract(rect, notch)
        if not in_obs:
            if parts != [rect]:
                pins_in_notch += 1
            output.append(line)
            continue
        if parts != [rect]:
            clipped += 1
        for part in parts:
            output.append("%sRECT %s ;" % (indent, " ".join("%.3f" % value for value in part)))

    if pins_in_notch:
        sys.exit(f"clip_lef: FAIL: {pins_in_notch} pin shapes reach into the notch")
    if "SIZE" not in "\n".join(lines):
        sys.exit("clip_lef: FAIL: no MACRO SIZE in the LEF")
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"clip_lef: {clipped} obstruction rectangles clipped to the L, written to {args.output}")


if __name__ == "__main__":
    main()
