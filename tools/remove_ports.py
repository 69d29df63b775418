#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top turned into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    pattern = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    header = pattern.search(text)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    head = text[:header.start(1)] + kept + ");"
    rest = text[header.end():]
    body_end = rest.find("endmodule")
    body = rest[:body_end]

    # Turn each declaration into a wire of the same width
    for port in ports:
        declaration = re.compile(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared exactly once as an output")
    return head + body + rest[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"remove_ports: {arguments.output} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
