#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist."""

import argparse
import collections
import re
import sys

# The specification allows at most 25% SLVT cells in any revision.
CEILING_PCT = 25.0

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def count_cells(path):
    flavors = collections.Counter()
    others = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavor = FLAVOR.search(master)
            if flavor:
                flavors[NAMES[flavor.group(1)]] += 1
            else:
                others[master] += 1
    return flavors, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("--limit", type=float, default=20.0,
                        help="highest SLVT share allowed, in percent (default 20)")
    args = parser.parse_args()

    if args.limit > CEILING_PCT:
        print(f"slvt_share: a limit of {args.limit:g}% is above the {CEILING_PCT:g}% ceiling")
        return 2

    print(f"slvt_share: reading {args.netlist}")
    try:
        flavors, others = count_cells(args.netlist)
    except OSError as error:
        print(f"slvt_share: {error}")
        return 2

    total = sum(flavors.values())
    if total == 0:
        print("slvt_share: FAIL: no standard cell found")
        return 1

    for name in sorted(flavors):
        print(f"  {name:5s} {flavors[name]:8d} {100.0 * flavors[name] / total:6.2f}%")
    for master, count in sorted(others.items()):
        print(f"  not counted: {count} x {master}")

    share = 100.0 * flavors["SLVT"] / total
    if share > args.limit:
        print(f"slvt_share: FAIL: SLVT is {share:.2f}% of {total} cells, over {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS: SLVT is {share:.2f}% of {total} cells, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
