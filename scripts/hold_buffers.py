#!/usr/bin/env python3
"""Hold buffer count of a routed netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"hold_buffers: no module in {path}")
    cells = {}
    for master, name, pins in INSTANCE.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f"hold_buffers: no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"hold_buffers: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = name

    # Walk back from each scan input through repeaters to a flop's QN
    hold = {name for name in cells if re.match(r"hold\d+$", name)}
    on_links = set()
    links = 0
    for name, (master, pins) in cells.items():
        if not master.startswith("SDFH") or "SI" not in pins:
            continue
        path = []
        net = pins["SI"]
        while net in driver:
            source = driver[net]
            source_master, source_pins = cells[source]
            if source_master.startswith("SDFH"):
                links += 1
                on_links.update(cell for cell in path if cell in hold)
                break
            if not REPEATER.match(source_master) or "A" not in source_pins:
                break
            path.append(source)
            net = source_pins["A"]

    if links == 0:
        sys.exit("hold_buffers: found no scan link")
    print(f"hold_buffers: {len(cells)} cells, {len(hold)} hold buffers, "
          f"{len(on_links)} of them on {links} scan links, {len(hold) - len(on_links)} elsewhere")


if __name__ == "__main__":
    main()
