#!/usr/bin/env python3
"""Mark the spare kits on a picture of the die's box"""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("kits", help="kit name, box in um and 1 if used, one kit a line")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--marker", type=float, default=7.0, help="half width of a mark in pixels")
    arguments = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / arguments.die[0]
    draws = {"0": [], "1": []}
    with open(arguments.kits) as handle:
        for line in handle:
            name, x0, y0, x1, y1, used = line.split()
            x = (float(x0) + float(x1)) / 2 * scale
            y = height - (float(y0) + float(y1)) / 2 * scale
            half = arguments.marker
            draws[used].append(f"rectangle {x - half:.0f},{y - half:.0f} {x + half:.0f},{y + half:.0f}")
    if not draws["0"] and not draws["1"]:
        sys.exit("mark_spares: no spare kit in the list")
    command = ["convert", arguments.picture, "-stroke", "black", "-strokewidth", "2"]
    for used, colour in (("0", "white"), ("1", "yellow")):
        if draws[used]:
            command += ["-fill", colour, "-draw", " ".join(draws[used])]
    command.append(arguments.output)
    subprocess.run(command, check=True)
    print(f"mark_spares: {len(draws['0'])} unused and {len(draws['1'])} used kits marked on {arguments.output}")


if __name__ == "__main__":
    main()
