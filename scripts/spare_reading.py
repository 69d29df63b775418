#!/usr/bin/env python3
"""Spare cells of a routed DEF, and the layers that a metal-only change moved"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\d+)_([a-z0-9]+)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_components(path):
    """Names, masters and places of a DEF's components"""
    cells = {}
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not cells:
        sys.exit(f"spare_reading: no placed component in {path}")
    return cells


def read_nets(path):
    """Each regular net's routing, as the set of its wiring statements"""
    nets = {}
    inside = False
    name = None
    wiring = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                wiring = []
            elif name is not None:
                for part in re.split(r"\+ ROUTED|\bNEW\b", text):
                    part = part.strip().rstrip(";").strip()
                    if re.match(r"^M\d|^Pad", part):
                        wiring.append(part)
            if text.endswith(";") and name is not None:
                nets[name] = frozenset(wiring)
                name = None
    if not nets:
        sys.exit(f"spare_reading: no net in {path}")
    return nets


def layers_of(statements):
    """Metal and via layers that a set of wiring statements uses"""
    layers = set()
    for statement in statements:
        tokens = statement.split()
        layers.add(tokens[0])
        for token in tokens[1:]:
            via = re.match(r"^V(\d)(\d)", token) or re.match(r"^VIA(\d)(\d)", token)
            if via:
                layers.add(f"V{min(int(via.group(1)), int(via.group(2)))}")
    return layers


def plan(arguments):
    import numpy

    cells = read_components(arguments.def_file)
    spares = {}
    logic = []
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            spares.setdefault(master, []).append((x, y))
        elif name.startswith("spare_"):
            continue
        elif not PHYSICAL.match(master):
            logic.append((x, y))
    if not spares:
        sys.exit("spare_reading: FAIL no spare cell in the layout")
    points = numpy.array(logic)
    clusters = {re.sub(r"_\d+_[a-z0-9]+_\d+$", "", name) for name in cells if SPARE.match(name)}
    kits = {re.sub(r"_[a-z0-9]+_\d+$", "", name) for name in cells if SPARE.match(name)}
    count = sum(len(places) for places in spares.values())
    print(f"spare_reading: {count} spare gates in {len(kits)} kits and {len(clusters)} clusters, "
          f"{len(logic)} logic cells")
    worst = 0.0
    for master in sorted(spares):
        places = numpy.array(spares[master])
        distance = numpy.abs(points[:, None, 0] - places[None, :, 0]) + \
            numpy.abs(points[:, None, 1] - places[None, :, 1])
        nearest = distance.min(axis=1)
        worst = max(worst, nearest.max())
        print(f"spare_reading: {master:24s} {len(places):4d} placed, every logic cell within "
              f"{nearest.max():5.1f} um (95% within {numpy.percentile(nearest, 95):5.1f} um)")
    print(f"spare_reading: every logic cell within {worst:.1f} um of a spare of each type")


def layers(arguments):
    base_cells = read_components(arguments.base)
    revision_cells = read_components(arguments.revision)
    touched = [name for name in base_cells if revision_cells.get(name) != base_cells[name]]
    touched += [name for name in revision_cells if name not in base_cells]
    print(f"spare_reading: {len(touched)} cells added, moved or changed in master")
    base = read_nets(arguments.base)
    revision = read_nets(arguments.revision)
    changed = set()
    count = 0
    for name in set(base) | set(revision):
        before = base.get(name, frozenset())
        after = revision.get(name, frozenset())
        if before != after:
            count += 1
            changed |= layers_of(before ^ after)
    order = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")]
    found = [layer for layer in order if layer in changed]
    print(f"spare_reading: {count} nets routed again, shapes changed on {' '.join(found)}")
    if found:
        print(f"spare_reading: lowest layer changed {found[0]}, highest {found[-1]}")
    if touched and arguments.metal_only:
        print(f"spare_reading: FAIL {len(touched)} cells changed in a metal-only change, the first {touched[0]}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="distance from the logic to each spare type")
    plan_parser.add_argument("def_file")
    layers_parser = commands.add_parser("layers", help="nets and layers that a change moved")
    layers_parser.add_argument("--base", required=True)
    layers_parser.add_argument("--revision", required=True)
    layers_parser.add_argument("--metal-only", action="store_true", help="fail if any cell changed")
    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
        return 0
    return layers(arguments)


if __name__ == "__main__":
    sys.exit(main())
