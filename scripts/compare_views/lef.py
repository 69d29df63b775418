#!/usr/bin/env python3
# Abstract readback against the layout

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COVERED_LAYERS = [f"M{index}" for index in range(1, 8)]
SHOWN = 10


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, details=()):
        print(f"  {'pass' if passed else 'FAIL'}: {name}")
        if passed:
            return
        for detail in list(details)[:SHOWN]:
            print(f"      {detail}")
        if len(details) > SHOWN:
            print(f"      ... and {len(details) - SHOWN} more")
        self.failures.append(name)


def fail(message):
    print(f"views: FAIL: {message}")
    sys.exit(1)


# Inputs

def read_dump(path):
    """Read the layout session's dump of the block and of its abstract."""
    if not Path(path).exists():
        fail(f"no layout dump {path}")
    dump = {"dbu": None, "die": None, "size": None, "origin": None,
            "block": {}, "view": {}, "obstructions": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t") if "\t" in line else line.split()
        kind = fields[0]
        try:
            if kind == "dbu":
                dump["dbu"] = int(fields[1])
            elif kind == "die":
                values = [int(value) for value in fields[1:]]
                points = list(zip(values[0::2], values[1::2]))
                # The database closes the polygon with its first corner.
                if len(points) > 1 and points[0] == points[-1]:
                    points.pop()
                dump["die"] = points
            elif kind == "view_size":
                dump["size"] = (int(fields[1]), int(fields[2]))
            elif kind == "view_origin":
                dump["origin"] = (int(fields[1]), int(fields[2]))
            elif kind in ("block_pin", "view_pin"):
                side = kind.split("_")[0]
                if fields[1] in dump[side]:
                    fail(f"{path} line {number}: {side} pin {fields[1]} twice")
                dump[side][fields[1]] = {"use": fields[2], "direction": fields[3], "shapes": []}
            elif kind in ("block_shape", "view_shape"):
                side = kind.split("_")[0]
                shape = (fields[2], tuple(int(value) for value in fields[3:7]))
                dump[side][fields[1]]["shapes"].append(shape)
            elif kind == "view_obstruction":
                dump["obstructions"].append((fields[2], tuple(int(value) for value in fields[3:7])))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError, KeyError):
            fail(f"{path} line {number} can't be read: {line!r}")
    for key in ("dbu", "die", "size", "origin"):
        if dump[key] is None:
            fail(f"{path} has no {key}")
    if not dump["block"] or not dump["view"]:
        fail(f"{path} holds no block pins or no abstract pins")
    return dump


def read_lef_pin_names(path):
    """Count the PIN statements of the abstract's one macro, as written."""
    if not Path(path).exists():
        fail(f"no abstract {path}")
    macros = []
    names = Counter()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macros.append(words[1])
        elif words[:1] == ["PIN"] and len(words) == 2:
            names[words[1]] += 1
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    return names


# Geometry

def inside(point, polygon):
    """Tell whether a point lies inside a polygon, by ray casting."""
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def cells(xs, ys):
    """Yield the cells of a grid as (x0, y0, x1, y1)."""
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield x0, y0, x1, y1


def coverage(rects, polygon):
    """Return the area of the polygon left bare and the area covered outside it."""
    xs = sorted({x for x, _ in polygon} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in polygon} | {r[1] for r in rects} | {r[3] for r in rects})
    bare = outside = 0
    for x0, y0, x1, y1 in cells(xs, ys):
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        covered = any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects)
        within = inside(centre, polygon)
        if within and not covered:
            bare += (x1 - x0) * (y1 - y0)
        elif covered and not within:
            outside += (x1 - x0) * (y1 - y0)
    return bare, outside


def edges_of(polygon):
    """Name the polygon's sides: left, bottom, right and top on the bounding box, notch inside it."""
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    named = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1:
            name = "left" if x0 == min(xs) else "right" if x0 == max(xs) else "notch"
            named.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        else:
            name = "bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "notch"
            named.append((name, "y", y0, min(x0, x1), max(x0, x1)))
    return named


def edge_of(rect, sides):
    """Return the side that a shape touches from inside, or None."""
    x0, y0, x1, y1 = rect
    for name, axis, at, low, high in sides:
        if axis == "x" and at in (x0, x1) and low <= y0 and y1 <= high:
            return name
        if axis == "y" and at in (y0, y1) and low <= x0 and x1 <= high:
            return name
    return None


def microns(rect, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"


def shapes_text(shapes, dbu):
    text = ", ".join(f"{layer} {microns(rect, dbu)}" for layer, rect in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


# Checks

def compare(args):
    dump = read_dump(args.dump)
    written = read_lef_pin_names(args.lef)
    dbu = dump["dbu"]
    die = dump["die"]
    block = dump["block"]
    view = dump["view"]
    report = Report()
    print(f"views: abstract {args.lef} against the layout {args.layout}")

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    print(f"  die outline {len(die)} corners: " + " ".join(f"({x / dbu:g} {y / dbu:g})" for x, y in die))
    report.check("the die is an L of six corners", len(die) == 6 and len(set(xs)) == 3 and len(set(ys)) == 3)

    # Size and origin
    size = dump["size"]
    report.check(f"the abstract's size {size[0] / dbu:g} x {size[1] / dbu:g} is the die's bounding box",
                 dump["origin"] == (0, 0) and box == (0, 0, size[0], size[1]),
                 [f"origin {dump['origin']}, die box {microns(box, dbu)}"])

    # Pins read once each
    twice = [f"{name} written {count} times" for name, count in sorted(written.items()) if count > 1]
    report.check(f"each of the {len(written)} pins written once", not twice, twice)
    unread = sorted(set(written) - set(view))
    report.check("every written pin read back", not unread, unread)

    # Pin names, use and direction
    missing = sorted(set(block) - set(view))
    extra = sorted(set(view) - set(block))
    report.check(f"the abstract's {len(view)} pins are the block's {len(block)}", not missing and not extra,
                 [f"{name} missing from the abstract" for name in missing]
                 + [f"{name} not in the block" for name in extra])
    common = sorted(set(block) & set(view))
    unlike = [f"{name}: {block[name]['use']} {block[name]['direction']} in the block, "
              f"{view[name]['use']} {view[name]['direction']} in the abstract"
              for name in common
              if (block[name]["use"], block[name]["direction"]) != (view[name]["use"], view[name]["direction"])]
    report.check("use and direction of each pin", not unlike, unlike)

    # Pin shapes
    moved = []
    for name in common:
        before = sorted(block[name]["shapes"])
        after = sorted(view[name]["shapes"])
        if before != after:
            moved.append(f"{name}: block {shapes_text(before, dbu)}; abstract {shapes_text(after, dbu)}")
    report.check("each pin's layers and shapes are the block's", not moved, moved)

    # Pin edges
    sides = edges_of(die)
    table = defaultdict(lambda: [0, 0])
    off_edge = []
    for column, pins in ((0, block), (1, view)):
        for name in common:
            if pins[name]["use"] != "SIGNAL":
                continue
            for layer, rect in pins[name]["shapes"]:
                side = edge_of(rect, sides)
                if side is None:
                    off_edge.append(f"{name} {layer} {microns(rect, dbu)} in the {'abstract' if column else 'block'}")
                table[(side or "none", layer)][column] += 1
    report.check("every signal pin shape touches the die's edge", not off_edge, off_edge)
    print(f"      {'edge':8} {'layer':6} {'block':>6} {'abstract':>9}")
    for (side, layer), (before, after) in sorted(table.items()):
        print(f"      {side:8} {layer:6} {before:>6} {after:>9}")

    # Obstructions over the L
    layers = defaultdict(list)
    for layer, rect in dump["obstructions"]:
        layers[layer].append(rect)
    bare_layers = []
    for layer in COVERED_LAYERS:
        bare, _ = coverage(layers.get(layer, []), die)
        if bare:
            bare_layers.append(f"{layer}: {bare / dbu / dbu:.3f} um2 of the L without an obstruction")
    report.check("obstructions cover the whole L on " + ", ".join(COVERED_LAYERS), not bare_layers, bare_layers)

    # Nothing in the notch or outside the L
    spilled = []
    for layer in sorted(layers):
        _, outside = coverage(layers[layer], die)
        if outside:
            spilled.append(f"obstruction on {layer}: {outside / dbu / dbu:.3f} um2 in the notch or off the die")
    for name in sorted(view):
        for layer, rect in view[name]["shapes"]:
            _, outside = coverage([rect], die)
            if outside:
                spilled.append(f"pin {name} on {layer} {microns(rect, dbu)} in the notch or off the die")
    report.check("no obstruction or pin shape in the notch or off the die", not spilled, spilled)
    print(f"      obstructions on {len(layers)} layers: {' '.join(sorted(layers))}")

    if report.failures:
        print(f"views: FAIL: {len(report.failures)} abstract checks failed")
        return 1
    print("views: PASS: the abstract matches the layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Abstract readback against the layout")
    parser.add_argument("--dump", required=True, help="the layout session's dump")
    parser.add_argument("--lef", required=True, help="the abstract as written")
    parser.add_argument("--layout", default="the layout", help="name of the layout, for the report")
    return compare(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
