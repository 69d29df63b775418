#!/usr/bin/env python3
"""Endpoint slack of two timing views."""

import argparse
import re
import sys

NUMBERS = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(\D.*)$")
LIBRARY = re.compile(r"^library (setup|hold|recovery|removal) time$")
CLOCK_LINES = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")

# Parts of a path, in the order of the tables
PARTS = ("launch", "data", "capture", "library", "crpr", "other")


class ReportError(Exception):
    pass


def parse_line(line):
    match = NUMBERS.match(line)
    if not match:
        return None
    return [float(word) for word in match.group(1).split()], match.group(2).strip()


def pin_name(text):
    """The pin or port of a path line such as '^ u_a/Y (BUFx2)', or None."""
    if text[:2] not in ("^ ", "v "):
        return None
    return text[2:].split(" (")[0]


def parse_path(lines, endpoint):
    """Times of one full_clock_expanded path, in the report's unit."""
    start = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
    if start is None:
        raise ReportError(f"{endpoint}: no startpoint")

    # Walk the launch half: clock edge, clock tree, then the data
    launch_edge = launch_time = arrival = previous = None
    stages = []
    body = iter(lines)
    for line in body:
        parsed = parse_line(line)
        if parsed is None:
            continue
        values, text = parsed
        if text.startswith("clock ") and text.endswith("edge)") and launch_edge is None:
            launch_edge = previous = values[-1]
            continue
        if text == "data arrival time":
            arrival = values[-1]
            break
        pin = pin_name(text)
        if launch_time is None:
            if pin == start:
                launch_time = previous
            elif pin is not None and pin.startswith(start + "/"):
                launch_time = values[-1]
                continue
            else:
                previous = values[-1]
                continue
        stages.append((pin, values[-2] if len(values) > 1 else 0.0))
    if launch_edge is None or arrival is None or launch_time is None:
        raise ReportError(f"{endpoint}: unreadable launch half")

    # Walk the capture half up to the required time
    capture_edge = capture_time = required = None
    parts = {"uncertainty": 0.0, "crpr": 0.0, "library": 0.0, "other": 0.0}
    for line in body:
        parsed = parse_line(line)
        if parsed is None:
            continue
        values, text = parsed
        if text.startswith("clock ") and text.endswith("edge)") and capture_edge is None:
            capture_edge = capture_time = values[-1]
        elif text == "data required time":
            required = values[-1]
            break
        elif text == "clock uncertainty":
            parts["uncertainty"] += values[-2]
        elif text == "clock reconvergence pessimism":
            parts["crpr"] += values[-2]
        elif LIBRARY.match(text):
            parts["library"] += values[-2]
        elif pin_name(text) is not None or text in CLOCK_LINES:
            capture_time = values[-1]
        else:
            parts["other"] += values[-2] if len(values) > 1 else 0.0
    if capture_edge is None or required is None:
        raise ReportError(f"{endpoint}: unreadable capture half")

    slack = None
    for line in lines:
        parsed = parse_line(line)
        if parsed and parsed[1].startswith("slack ("):
            slack = parsed[0][-1]
    if slack is None:
        raise ReportError(f"{endpoint}: no slack")

    path = {
        "start": start,
        "slack": slack,
        "launch": launch_time - launch_edge,
        "data": arrival - launch_time,
        "capture": capture_time - capture_edge,
        "arrival": arrival,
        "required": required,
        "stages": stages,
    }
    path.update(parts)
    total = capture_edge + path["capture"] + sum(parts.values())
    if abs(total - required) > 0.01:
        raise ReportError(f"{endpoint}: the parts add up to {total:.4f}, not {required:.4f}")
    return path


def tcl_words(text):
    return [match.group(1) if match.group(1) is not None else match.group(2)
            for match in re.finditer(r"\{([^}]*)\}|(\S+)", text)]


def read_report(path):
    """{endpoint: worst path} of a report of timing_view.tcl, and its worst endpoints."""
    blocks = {}
    worst = None
    current = None
    with open(path) as stream:
        for raw in stream:
            line = raw.rstrip("\n")
            if line.startswith("worst ") and current is None:
                worst = tcl_words(line.split(": ", 1)[1])
            elif line.startswith("endpoint: "):
                current = line.split(": ", 1)[1]
                blocks[current] = []
            elif current is not None:
                if line.startswith("Startpoint: "):
                    blocks[current].append([])
                if blocks[current]:
                    blocks[current][-1].append(line)
    if worst is None:
        raise ReportError(f"{path}: no list of worst endpoints")

    # Keep the worst path where several path groups end at one pin
    paths = {}
    for end, chunks in blocks.items():
        parsed = [parse_path(chunk, end) for chunk in chunks]
        if parsed:
            paths[end] = min(parsed, key=lambda item: item["slack"])
    for end in worst:
        if end not in paths:
            raise ReportError(f"{path}: no path to {end}")
    return paths, worst


def read_slacks(path):
    """{endpoint: worst slack} of a slack list of timing_view.tcl."""
    slacks = {}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.rstrip("\n").split("\t")
            if len(words) != 3:
                raise ReportError(f"{path}:{number}: not endpoint, slack and check")
            try:
                slack = float(words[1])
            except ValueError:
                raise ReportError(f"{path}:{number}: no slack") from None
            slacks[words[0]] = min(slack, slacks.get(words[0], slack))
    if not slacks:
        raise ReportError(f"{path}: no endpoints")
    return slacks


def effect(side, first, second):
    """Each part's share of the slack of the first view less the second's."""
    sign = 1.0 if side == "max" else -1.0
    shares = {
        "launch": -sign * (first["launch"] - second["launch"]),
        "data": -sign * (first["data"] - second["data"]),
        "capture": sign * (first["capture"] - second["capture"]),
        "library": sign * (first["library"] - second["library"]),
        "crpr": sign * (first["crpr"] - second["crpr"]),
        "other": sign * (first["other"] - second["other"] + first["uncertainty"] - second["uncertainty"]),
    }
    shares["slack"] = first["slack"] - second["slack"]
    return shares


def gap(first, second, below):
    """Sorted slack differences, first less second, where either is under the bound."""
    ends = [end for end in second if end in first and min(first[end], second[end]) < below]
    return sorted((first[end] - second[end], end) for end in ends)


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def gap_summary(differences):
    values = [value for value, _ in differences]
    return {
        "count": len(values),
        "min": values[0],
        "p1": quantile(values, 0.01),
        "median": quantile(values, 0.5),
        "p99": quantile(values, 0.99),
        "max": values[-1],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="parts of the slack at each of the worst endpoints")
    paths.add_argument("--side", choices=("max", "min"), required=True)
    paths.add_argument("--count", type=int, default=20)
    paths.add_argument("first", help="report of the first view")
    paths.add_argument("second", help="report of the second view")
    gaps = commands.add_parser("gap", help="slack differences over all endpoints")
    gaps.add_argument("--below", type=float, default=50.0, help="endpoints under this slack in either view")
    gaps.add_argument("--limit", type=float, help="fail where the first view reads more slack by over this")
    gaps.add_argument("first", help="slack list of the first view")
    gaps.add_argument("second", help="slack list of the second view")
    args = parser.parse_args()

    try:
        if args.command == "paths":
            first, first_worst = read_report(args.first)
            second, second_worst = read_report(args.second)
            ends = list(dict.fromkeys(second_worst[:args.count] + first_worst[:args.count]))
            missing = [end for end in ends if end not in first or end not in second]
            if missing:
                raise ReportError(f"{len(missing)} endpoints have a path in one view only, such as {missing[0]}")
            print("\t".join(("endpoint", "first", "second", "delta") + PARTS + ("same_start",)))
            for end in ends:
                shares = effect(args.side, first[end], second[end])
                row = [first[end]["slack"], second[end]["slack"], shares["slack"]] + [shares[part] for part in PARTS]
                print("\t".join([end] + [f"{value:.1f}" for value in row] +
                                [str(int(first[end]["start"] == second[end]["start"]))]))
            return 0

        differences = gap(read_slacks(args.first), read_slacks(args.second), args.below)
        if not differences:
            raise ReportError(f"no endpoint under {args.below} ps in both views")
        summary = gap_summary(differences)
        print(f"{summary['count']} endpoints under {args.below:g} ps: first less second from "
              f"{summary['min']:.2f} to {summary['max']:.2f} ps, median {summary['median']:.2f}, "
              f"1% {summary['p1']:.2f}, 99% {summary['p99']:.2f}")
        worst, end = differences[-1]
        print(f"most optimistic in the first: {end} by {worst:.2f} ps")
        if args.limit is not None and worst > args.limit:
            print(f"FAIL: the first view reads {worst:.2f} ps more slack than the second at {end}, "
                  f"over the limit of {args.limit:g} ps")
            return 1
    except (OSError, ReportError) as error:
        print(f"path_compare: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
