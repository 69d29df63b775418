#!/usr/bin/env python3
"""Copy a flat netlist with the tree builder's copies of each clock gate merged back into the gate."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
COPY = re.compile(r"^clone_\d+_(.+)$")


def mangled(name):
    return re.sub(r"[\[\].]", "_", name.lstrip("\\").strip())


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match.span())
    return instances


# Follow a net back through buffers and inverters; the parity counts the
# inverters on the way
def root_of(net, drivers):
    seen = set()
    parity = 0
    while net in drivers and net not in seen:
        seen.add(net)
        net, inverted = drivers[net]
        parity ^= inverted
    return (net, parity) if net else None


def describe(root):
    if root is None:
        return "nothing"
    net, parity = root
    return f"the complement of {net}" if parity else net


def merge(text):
    instances = read_instances(text)
    drivers = {}
    for cell, pins, span in instances.values():
        if "Y" in pins and "A" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
            drivers[pins["Y"]] = (pins["A"], 1 if INVERTER.match(cell) else 0)
    gates = {mangled(name): name for name, (cell, pins, span) in instances.items()
             if GATE.match(cell) and not COPY.match(name)}

    # Check that every copy shares its gate's clock, enable and test inputs
    renames = {}
    removed = []
    for name, (cell, pins, span) in instances.items():
        copy = COPY.match(name)
        if not GATE.match(cell) or not copy:
            continue
        original = gates.get(copy.group(1))
        if original is None:
            sys.exit(f"merge_gate_copies: {name} copies no clock gate of the netlist")
        original_pins = instances[original][1]
        for pin in ("CLK", "ENA", "SE"):
            mine = root_of(pins.get(pin, ""), drivers)
            theirs = root_of(original_pins.get(pin, ""), drivers)
            if mine is None or mine != theirs:
                sys.exit(f"merge_gate_copies: {name} pin {pin} comes from {describe(mine)}, "
                         f"and {original} pin {pin} from {describe(theirs)}")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(span)

    # Drop the copies and hang their loads on the gate's output
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    if renames:
        pattern = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
        text = pattern.sub(lambda match: "(" + renames[match.group(1)] + ")", text)
    return text, len(removed), len(set(renames.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text, copies, gates = merge(text)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"merge_gate_copies: {arguments.output} with {copies} copies merged into {gates} clock gates")


if __name__ == "__main__":
    main()
