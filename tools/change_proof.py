#!/usr/bin/env python3
"""Netlist cuts and eqcheck readings of the change proof."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
DATA_PIN = re.compile(r"\.D\(\s*([^()]*?)\s*\)")
ENABLE_PIN = re.compile(r"\.ENA\(\s*([^()]*?)\s*\)")
CLOCK_GATE = re.compile(r"^ICG")
LOG_POINT = re.compile(r"Found difference for PO: (\S+) \(index (\d+)\)")
LOG_COUNT = re.compile(r"points that differ, with registers paired by name or behaviour \((\d+)\)")
CUT_PORT = "change_cut"


def fail(message):
    sys.exit(f"change_proof: FAIL: {message}")


def read_points(path):
    with open(path) as source:
        points = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if len(set(points)) != len(points):
        fail(f"{path} names a register twice")
    return points


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        fail(f"{path} has no module {top}")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    return text, header.end()


# Pin spans of the named registers and clock gates, with the pin to cut:
# a register's D, a clock gate's enable
def register_spans(text, names):
    wanted = set(names)
    spans = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name in wanted:
            spans[name] = (match.span(3), ENABLE_PIN if CLOCK_GATE.match(match.group(1)) else DATA_PIN)
    missing = [name for name in names if name not in spans]
    if missing:
        fail(f"no register {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return spans


# Put a new net on each register's D pin
def rewire(text, spans, nets):
    old = {}
    pieces = []
    last = 0
    for name in sorted(spans, key=lambda name: spans[name][0][0]):
        (start, end), pattern = spans[name]
        pin = pattern.search(text, start, end)
        label = "ENA" if pattern is ENABLE_PIN else "D"
        if not pin:
            fail(f"register {name} has no {label} pin")
        old[name] = pin.group(1)
        pieces += [text[last:pin.start()], f".{label}({nets[name]})"]
        last = pin.end()
    pieces.append(text[last:])
    return "".join(pieces), old


def declare(text, declaration):
    first = re.search(r"^[ \t]*(input|output|wire)\b", text, re.M)
    if not first:
        fail("the netlist declares no port or wire")
    return text[:first.start()] + declaration + "\n" + text[first.start():]


def cut(arguments):
    points = read_points(arguments.points)
    text, port_list = read_netlist(arguments.netlist, arguments.top)

    # Give each listed register's D pin a bit of a new input bus
    nets = {name: f"{CUT_PORT}[{index}]" for index, name in enumerate(points)}
    text, _ = rewire(text, register_spans(text, points), nets)
    text = text[:port_list] + f"{CUT_PORT},\n    " + text[port_list:]
    text = declare(text, f" input [{len(points) - 1}:0] {CUT_PORT};")

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"change_proof: {arguments.output} with the D or enable pins of {len(points)} registers and clock gates "
          f"on input {CUT_PORT}")


def invert(arguments):
    text, _ = read_netlist(arguments.netlist, arguments.top)

    # Put an inverter between the register's D net and its D pin
    net = "change_case_d"
    text, old = rewire(text, register_spans(text, [arguments.register]), {arguments.register: net})
    text = declare(text, f" wire {net};")
    end = text.rfind("endmodule")
    text = (text[:end] + f" {arguments.cell} change_case_inverter (.A({old[arguments.register]}),\n"
            f"    .Y({net}));\n" + text[end:])

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"change_proof: {arguments.output} with the D input of {arguments.register} inverted")


def read_report(path, exit_code):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"no readable report {path} ({error}); eqcheck ended with exit {exit_code}")
    verdict = report.get("verdict", "")
    if exit_code not in (0, 1) or report.get("exit_code") != exit_code:
        fail(f"eqcheck decided nothing: exit {exit_code}, verdict {verdict}: {report.get('why', '')}")
    if (exit_code == 0) != (verdict == "EQUIVALENT"):
        fail(f"exit {exit_code} does not go with verdict {verdict}")

    # Every compare point must be paired and compared
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
             "compare points were compared")
    for design in report["designs"]:
        points = design["compare_points"]
        unpaired = points["one_sided"] + points["open"] + points["broken"] + sum(points["skipped"].values())
        unpaired += design["free_variables"]["one_sided"]
        if unpaired:
            fail(f"{unpaired} points of the {design['role']} are unpaired, open or skipped")
    return report, comparison


def read_log_points(path):
    try:
        with open(path) as source:
            log = source.read()
    except OSError as error:
        fail(f"no readable log {path} ({error.strerror})")
    points = []
    for name, index in LOG_POINT.findall(log):
        if int(index) != len(points):
            fail(f"{path} skips from difference {len(points) - 1} to {index}")
        points.append(name)
    counted = LOG_COUNT.search(log)
    return points, int(counted.group(1)) if counted else None


# Name at most 40 points of a kind
def show(kind, points, limit=40):
    for point in points[:limit]:
        print(f"change_proof: {kind}: {point}")
    if len(points) > limit:
        print(f"change_proof: {kind}: {len(points) - limit} more")


def register_of(point):
    for suffix in (":data", ":input"):
        if point.endswith(suffix):
            return point[:-len(suffix)]
    return point


def differences(arguments):
    named = read_points(arguments.points)
    confirmed = read_points(arguments.confirmed)
    report, comparison = read_report(arguments.report, arguments.exit_code)
    listed, counted = read_log_points(arguments.log)

    # The report keeps fewer than 200 differences, so the points are taken
    # from the log, which must list as many as the tool counted
    reported = [entry["candidate"] for entry in comparison["differences"]]
    for entry in comparison["differences"]:
        if entry["golden"] != entry["candidate"]:
            fail(f"difference pairs {entry['golden']} with {entry['candidate']}")
    found = report.get("diagnosis", {}).get("failing_found", comparison.get("differences_found"))
    if arguments.exit_code == 0:
        found = 0
    if found is None or found != len(listed) or (counted is not None and counted != len(listed)):
        fail(f"the log lists {len(listed)} points that differ, and eqcheck counted {found}")
    if not set(reported) <= set(listed):
        fail(f"the report names {sorted(set(reported) - set(listed))[0]}, which the log does not")
    if not comparison["differences_truncated"] and set(reported) != set(listed):
        fail("the report and the log list other points")
    print(f"change_proof: report lists {len(reported)} differences"
          f"{' (truncated)' if comparison['differences_truncated'] else ''}, log lists {len(listed)} of {found}")

    differing = {register_of(point) for point in listed}
    outside = sorted(differing - set(named))
    show("differs outside the change", outside)
    if outside:
        fail(f"{len(outside)} points differ outside the change")

    # A run lists only the points near the differences that it finds first,
    # so the registers that it shows to differ are cut in the next run
    new = sorted(differing - set(confirmed))
    if set(confirmed) & differing:
        fail(f"{sorted(set(confirmed) & differing)[0]} differs although its input is cut")
    with open(arguments.confirmed, "a") as target:
        target.write("".join(f"{name}\n" for name in new))
    left = sorted(set(named) - set(confirmed) - differing)
    print(f"change_proof: {len(new)} named registers newly differ, {len(named) - len(left)} of {len(named)} in all")
    if not left:
        print("change_proof: the points that differ are exactly the named registers")
    elif not new:
        show("named but equal", left)
        fail(f"{len(left)} named registers are equal")


def rest(arguments):
    report, comparison = read_report(arguments.report, arguments.exit_code)
    if arguments.exit_code != 0:
        listed, _ = read_log_points(arguments.log)
        listed = listed or [entry["candidate"] for entry in comparison["differences"]]
        show("differs with the change cut", sorted({register_of(point) for point in listed}))
        fail(f"{max(len(listed), comparison['differences_found'])} points differ with the change cut")
    print(f"change_proof: all {comparison['compare_points_compared']} compare points are equivalent "
          f"with the change cut: {report['claim']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cut", help="put the D pins of the listed registers, and the enables of the listed "
                                              "clock gates, on a new input")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--points", required=True)
    command.add_argument("--top", default="ilb")
    command.set_defaults(run=cut)

    command = commands.add_parser("invert", help="invert the D input of one register")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.add_argument("--cell", default="INVx1_ASAP7_75t_L")
    command.add_argument("--top", default="ilb")
    command.set_defaults(run=invert)

    command = commands.add_parser("differences", help="compare the points that differ with the list")
    command.add_argument("--report", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--exit-code", type=int, required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--confirmed", required=True,
                         help="named registers shown to differ so far, cut in this run; the new ones are added")
    command.set_defaults(run=differences)

    command = commands.add_parser("rest", help="require the run with the change cut to pass")
    command.add_argument("--report", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--exit-code", type=int, required=True)
    command.set_defaults(run=rest)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
