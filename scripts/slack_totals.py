#!/usr/bin/env python3
"""Worst and total negative slack of a sign-off run, by mode and corner."""

import argparse
import pathlib
import sys


def read_slacks(path):
    """Return {check: [slack_ns, ...]} of one sta.tsv, setup and hold apart."""
    slacks = {"setup": [], "hold": []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 5 or fields[1] not in ("max", "min"):
                sys.exit(f"slack_totals: {path}:{number}: unexpected slack line")
            try:
                value = float(fields[4])
            except ValueError:
                sys.exit(f"slack_totals: {path}:{number}: slack '{fields[4]}' is not a number")
            slacks["setup" if fields[1] == "max" else "hold"].append(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    print(f"slack_totals: {args.run}")
    print(f"{'mode':6} {'corner':6} {'setup WNS ps':>13} {'setup TNS ps':>13} {'hold WNS ps':>12} "
          f"{'hold TNS ps':>12} {'endpoints':>10}")
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = pathlib.Path(args.run) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"slack_totals: {path} does not exist")
            slacks = read_slacks(path)
            if not slacks["setup"] or not slacks["hold"]:
                sys.exit(f"slack_totals: {path} holds no setup or no hold slack")
            row = []
            for check in ("setup", "hold"):
                values = slacks[check]
                row.append(min(values) * 1000.0)
                row.append(sum(value for value in values if value < 0) * 1000.0)
            print(f"{mode:6} {corner:6} {row[0]:13.1f} {row[1]:13.1f} {row[2]:12.1f} {row[3]:12.1f} "
                  f"{len(slacks['setup']):10d}")


if __name__ == "__main__":
    main()
