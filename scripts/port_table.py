#!/usr/bin/env python3
"""Every port's setup and hold of several revisions, from their view comparisons."""

import argparse
import csv
import sys

CORNERS = ("SS", "TT", "FF")


def read_ports(path):
    """Return {(corner, port): (direction, setup, hold)} of one ports.tsv, block figures."""
    table = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                table[(row["corner"], row["port"])] = (row["direction"], row["setup block"], row["hold block"])
    except (OSError, KeyError) as error:
        sys.exit(f"port_table: cannot read {path}: {error}")
    if not table:
        sys.exit(f"port_table: {path} holds no port")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revisions", nargs="+", help="NAME=PORTS_TSV of each revision")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="the run that made the comparisons, for the header")
    args = parser.parse_args()

    # Read each revision's comparison
    names = []
    tables = []
    for entry in args.revisions:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"port_table: {entry} is not NAME=PATH")
        names.append(name)
        tables.append(read_ports(path))
        print(f"port_table: {name}: {len(tables[-1])} port and corner entries from {path}")

    # Check that every revision has the same ports
    keys = set(tables[0])
    for name, table in zip(names, tables):
        if set(table) != keys:
            sys.exit(f"port_table: {name} has other ports or corners than {names[0]}")
    ports = sorted({port for _, port in keys})

    # Write one row a port, setup and hold at each corner of each revision
    with open(args.output, "w") as out:
        out.write(f"# Setup and hold slack in ps of every port in the block, from {args.source}.\n")
        out.write("# Written by scripts/port_table.py; '-' marks a port with no timed path.\n")
        header = ["port", "direction"]
        for name in names:
            for corner in CORNERS:
                header += [f"{name} setup {corner}", f"{name} hold {corner}"]
        out.write("\t".join(header) + "\n")
        for port in ports:
            direction = tables[0][(CORNERS[0], port)][0]
            row = [port, direction]
            for table in tables:
                for corner in CORNERS:
                    if (corner, port) not in table:
                        sys.exit(f"port_table: no {corner} entry for {port}")
                    _, setup, hold = table[(corner, port)]
                    row += [setup, hold]
            out.write("\t".join(row) + "\n")
    print(f"port_table: {len(ports)} ports written to {args.output}")


if __name__ == "__main__":
    main()
