#!/usr/bin/env python3
"""Windows that sign-off's DRC draws read, and the die windows they share."""

import argparse
import collections
import pathlib
import sys

import klayout.db as db

# Largest extent of a layer's shapes that are clipped to a window
WINDOW_MAX_UM = 20.0


def windows(folder):
    """Return the window centres (in um, rounded) of one DRC folder, and its file count."""
    boxes = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window*.gds in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")

        # Take the window from the layers whose shapes it holds clipped, and
        # leave out the outline and the rails and straps that cross it whole
        box = db.Box()
        for layer in layout.layer_indexes():
            extent = db.Box()
            for shape in top.shapes(layer).each():
                extent += shape.bbox()
            size = extent.to_dtype(layout.dbu)
            if not extent.empty() and size.width() < WINDOW_MAX_UM and size.height() < WINDOW_MAX_UM:
                box += extent
        if box.empty():
            sys.exit(f"drc_windows: {path} has no layer within {WINDOW_MAX_UM} um")
        centre = box.to_dtype(layout.dbu).center()
        boxes.add((round(centre.x, 2), round(centre.y, 2)))
    return boxes, len(files)


def markers(folder):
    """Count the markers of each rule in the draw's violations.txt."""
    path = pathlib.Path(folder) / "violations.txt"
    if not path.is_file():
        sys.exit(f"drc_windows: {path} does not exist")
    counts = collections.Counter()
    with open(path) as table:
        for line in table:
            if line.strip():
                counts[line.split()[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of each draw's drc folder")
    args = parser.parse_args()

    seen = {}
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        boxes, files = windows(folder)
        seen[name] = boxes
        rules = markers(folder)
        print(f"drc_windows: {name}: {files} windows ({len(boxes)} distinct), {sum(rules.values())} markers in {len(rules)} rules")
        for rule, count in rules.most_common():
            print(f"  {rule:24} {count}")

    names = list(seen)
    union = set().union(*seen.values())
    print(f"drc_windows: {len(union)} distinct windows over {len(names)} draws")
    common = set.intersection(*seen.values())
    print(f"drc_windows: {len(common)} windows in every draw")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            print(f"drc_windows: {first} and {second} share {len(seen[first] & seen[second])} windows")


if __name__ == "__main__":
    main()
