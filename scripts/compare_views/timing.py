#!/usr/bin/env python3
# Port timing of the Liberty views against the flat block

import argparse
import re
import sys
from pathlib import Path

PORT_GROUPS = [
    ("detector inputs", "input", r"^det_"),
    ("detector outputs", "output", r"^det_"),
    ("decoder inputs", "input", r"^dec_"),
    ("decoder outputs", "output", r"^dec_"),
    ("APB inputs", "input", r"^apb_"),
    ("APB and status outputs", "output", r"^(apb_|sts_)"),
    ("scan inputs", "input", r"^scan_"),
    ("scan outputs", "output", r"^scan_"),
    ("resets", "input", r"^(rst_n|presetn)$"),
]
CHECKS = ("setup", "hold")


def fail(message):
    print(f"views: FAIL: {message}")
    sys.exit(1)


# Liberty view

def read_view(path):
    """Read a Liberty view's cell: ports, the clocks of each port's checks and each clock pin's insertion delay."""
    if not Path(path).exists():
        fail(f"no Liberty view {path}")
    text = Path(path).read_text()
    if text.count("{") != text.count("}"):
        fail(f"{path} is cut short: its braces do not pair")
    library = re.search(r'^\s*library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    if not library:
        fail(f"no library group in {path}")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not start or not end:
            fail(f"bus type {name} without bit_from and bit_to in {path}")
        widths[name] = (int(start.group(1)), int(end.group(1)))

    view = {"library": library.group(1), "cell": None, "ports": [], "clocks": {}, "insertion": {}}
    depth = 0
    cell_depth = None
    port = None
    pin = None
    timing_type = None
    for line in text.splitlines():
        opened = re.match(r'\s*(cell|bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if opened and opened.group(1) == "cell":
            if view["cell"] is not None:
                fail(f"{path} holds more than one cell")
            view["cell"] = opened.group(2)
            cell_depth = depth
        elif opened and cell_depth is not None and depth == cell_depth + 1:
            port = {"kind": opened.group(1), "name": opened.group(2), "direction": None, "type": None}
            view["ports"].append(port)
            pin = opened.group(2)
        elif opened and cell_depth is not None and opened.group(1) == "pin":
            pin = opened.group(2)
        elif port is not None:
            field = re.match(r'\s*(direction|bus_type|related_pin|timing_type)\s*:\s*"?([\w\[\]]+)"?\s*;', line)
            if field and depth == cell_depth + 2 and field.group(1) in ("direction", "bus_type"):
                port["direction" if field.group(1) == "direction" else "type"] = field.group(2)
            elif field and field.group(1) == "related_pin":
                view["clocks"].setdefault(pin, set()).add(field.group(2))
            elif field and field.group(1) == "timing_type":
                timing_type = field.group(2)
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path") and "values" in line:
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values", 1)[1])]
                view["insertion"].setdefault(pin, []).extend(values)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type = None
        depth += line.count("{") - line.count("}")
        if cell_depth is not None and depth <= cell_depth:
            cell_depth = None
            port = None
    if view["cell"] is None:
        fail(f"no cell in {path}")

    ports = []
    for port in view["ports"]:
        if port["direction"] not in ("input", "output", "inout"):
            fail(f"port {port['name']} of {path} has no direction")
        bits = None
        if port["kind"] == "bus":
            if port["type"] not in widths:
                fail(f"bus {port['name']} of {path} has no bus type")
            bits = widths[port["type"]]
        ports.append((port["name"], port["direction"], bits))
    if not ports:
        fail(f"no ports in {path}")
    view["ports"] = ports
    return view


def write_wrapper(args):
    view = read_view(args.lib)
    declarations = []
    connections = []
    for name, direction, bits in view["ports"]:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {direction} {width}{name}")
        connections.append(f"    .{name}({name})")
    text = (f"// Top that holds the view {view['library']} as one cell\n"
            f"module {args.top} (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {view['cell']} {args.instance} (\n" + ",\n".join(connections) + "\n  );\n"
            "endmodule\n")
    Path(args.output).write_text(text)
    print(f"views: top {args.top} holds {view['library']}/{view['cell']} with {len(view['ports'])} ports, "
          f"written to {args.output}")
    return 0


# Constraints of the view's top

def read_latencies(path):
    """Return {pin: (early, late, clock, mean)} of a flat block's reference pins."""
    if not Path(path).exists():
        fail(f"no reference pin latencies {path}")
    latencies = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] != "reference" or len(fields) != 6:
                raise ValueError(line)
            latencies[fields[1]] = (float(fields[2]), float(fields[3]), fields[4], float(fields[5]))
        except ValueError:
            fail(f"{path} line {number} is not a reference latency: {line!r}")
    if not latencies:
        fail(f"{path} names no reference pin")
    return latencies


def statements(path):
    """Return the SDC's commands, with continued lines joined."""
    if not Path(path).exists():
        fail(f"no constraints {path}")
    joined = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append(" ".join((pending + line).split()))
        pending = ""
    if pending:
        fail(f"{path} ends inside a continued line")
    return joined


def ports_named(text):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", text)


def port_delay(line, latencies):
    """Fold a port delay's reference pin into its value, late for -max and early for -min, as the timer reads it."""
    words = line.split()
    if ("-max" in words) == ("-min" in words):
        fail(f"a port delay without one of -max and -min: {line}")
    if "-clock_fall" in words:
        fail(f"a port delay against the falling edge: {line}")
    clause = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
    if not clause or clause.group(1) not in latencies:
        fail(f"no latency measured for the reference pin of: {line}")
    latency = latencies[clause.group(1)][1 if "-max" in words else 0]
    value = float(words[1]) + (latency if words[0] == "set_input_delay" else -latency)
    rest = line[:clause.start()] + line[clause.end():]
    return f"{words[0]} {value:.4f}" + rest[len(words[0]) + len(words[1]) + 1:]


def write_boundary_sdc(args):
    latencies = read_latencies(args.latency)
    read_view(args.lib)
    output = [f"# {args.sdc} at the boundary of the view, {args.corner}"]
    folded = dropped = 0
    # Keep the design's derates: the view's arcs carry none, and take them at the top as any cell does.
    for line in statements(args.sdc):
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
        elif words[0] == "current_design":
            continue
        elif words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in words:
            output.append(port_delay(line, latencies))
            folded += 1
        elif words[0] == "set_timing_derate" and "get_lib_cells" in line:
            # The cells that these derates name lie inside the view.
            dropped += 1
        elif re.search(r"\[get_(pins|cells|nets|lib_cells)\b", line):
            fail(f"the hand-off constraints name an object inside the block: {line}")
        else:
            output.append(line)
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"views: {folded} port delays taken off their reference pins, {dropped} derates of inner cells "
          f"dropped, written to {args.output}")
    return 0


# Comparison

def read_table(path):
    """Return {port: (direction, setup, hold)} of a port slack table; None stands for no check."""
    if not Path(path).exists():
        fail(f"no port table {path}")
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        try:
            name, direction, setup, hold = line.split("\t")
            values = tuple(None if value == "INF" else float(value) for value in (setup, hold))
        except ValueError:
            fail(f"{path} line {number} is not a port slack: {line!r}")
        if name in ports:
            fail(f"{path} lists {name} twice")
        ports[name] = (direction, *values)
    if not ports:
        fail(f"{path} lists no ports")
    return ports


def read_exemptions(path):
    """Return the ports held by case analysis and those bounded without clock latency."""
    constant = set()
    unlatched = set()
    for line in statements(path):
        if line.startswith("set_case_analysis"):
            constant.update(ports_named(line))
        elif line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            start = line.split(" -from ", 1)
            if len(start) == 2:
                unlatched.update(ports_named(start[1].split(" -to ", 1)[0]))
    return constant, unlatched


def group_of(name, direction):
    for label, side, pattern in PORT_GROUPS:
        if side == direction and re.search(pattern, name):
            return label
    return f"other {direction}s"


def port_order(entry):
    """Sort ports by group, then by name with bus bits in number order."""
    name, direction = entry[0], entry[1]
    labels = [label for label, _, _ in PORT_GROUPS]
    group = group_of(name, direction)
    rank = labels.index(group) if group in labels else len(labels)
    return rank, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def worst(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def worst_port(rows, check, side):
    timed = [(row[check][side], name) for name, row in rows if row[check][side] is not None]
    return min(timed) if timed else (None, None)


def show(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def compare_corner(corner, flat, view, lib, exemptions, limit):
    """Judge one corner's ports; return its failures, worst differences, port rows and summary lines."""
    constant, unlatched = exemptions
    failures = []
    for name in sorted(set(flat) - set(view)):
        failures.append(f"{corner} {name}: in the block, not in the view")
    for name in sorted(set(view) - set(flat)):
        failures.append(f"{corner} {name}: in the view, not in the block")

    groups = {}
    bounds = []
    unchecked = []
    ports = []
    worst_difference = {check: (0.0, None) for check in CHECKS}
    for name in sorted(set(flat) & set(view)):
        direction = flat[name][0]
        if view[name][0] != direction:
            failures.append(f"{corner} {name}: {direction} in the block, {view[name][0]} in the view")
            continue
        if name in constant:
            continue
        row = {check: (flat[name][index], view[name][index]) for index, check in enumerate(CHECKS, 1)}
        ports.append((name, direction, row))
        if all(before is None and after is None for before, after in row.values()):
            unchecked.append(name)
            continue
        rows = groups.setdefault(group_of(name, direction), [])
        rows.append(row)
        for check, (before, after) in row.items():
            if (before is None) != (after is None):
                failures.append(f"{corner} {name}: {check} is checked in the "
                                f"{'view' if before is None else 'block'} only")
                continue
            if before is None:
                continue
            difference = after - before
            if name in unlatched:
                # Liberty counts a check from the clock pin, so the block's capture latency stays in it.
                clocks = lib["clocks"].get(name, set())
                reach = max((max(lib["insertion"].get(clock, [0.0])) for clock in clocks), default=0.0)
                bounds.append((name, check, before, after, difference, reach))
                if not -limit <= difference <= reach + limit:
                    failures.append(f"{corner} {name}: {check} slack {difference:+.1f} ps apart, beyond the "
                                    f"clock insertion delay of {reach:.1f} ps")
                continue
            if worst_difference[check][1] is None or abs(difference) > abs(worst_difference[check][0]):
                worst_difference[check] = (difference, name)
            if abs(difference) > limit:
                failures.append(f"{corner} {name}: {check} slack {after:.1f} ps in the view, "
                                f"{before:.1f} in the block ({difference:+.1f})")

    lines = [f"\nviews: corner {corner}, worst port slack in ps, block and view",
             f"  {'group':24} {'ports':>5} {'setup':>9} {'view':>9} {'apart':>6} {'hold':>9} {'view':>9} {'apart':>6}"]
    for label in sorted(groups):
        rows = groups[label]
        line = f"  {label:24} {len(rows):>5}"
        for check in CHECKS:
            apart = [row[check][1] - row[check][0] for row in rows if None not in row[check]]
            spread = max(apart, key=abs) if apart else None
            line += (f" {show(worst([row[check][0] for row in rows])):>9}"
                     f" {show(worst([row[check][1] for row in rows])):>9} {show(spread, '+'):>6}")
        lines.append(line)
    timed = [(name, row) for name, _, row in ports]
    for check in CHECKS:
        block, block_port = worst_port(timed, check, 0)
        in_view, view_port = worst_port(timed, check, 1)
        lines.append(f"  worst {check} slack {show(block)} ps at {block_port} in the block, "
                     f"{show(in_view)} ps at {view_port} in the view")
    for side, label in ((0, "block"), (1, "view")):
        negative = sorted((name for name, row in timed if row["hold"][side] is not None and row["hold"][side] < 0),
                          key=lambda name: port_order((name, flat[name][0])))
        listed = ", ".join(negative[:6]) + (f" and {len(negative) - 6} more" if len(negative) > 6 else "")
        count = f"{len(negative)} port" + ("" if len(negative) == 1 else "s")
        lines.append(f"  negative hold in the {label}: {count}" + (f", {listed}" if negative else ""))
    for check in CHECKS:
        difference, name = worst_difference[check]
        if name is None:
            failures.append(f"{corner}: no port has a {check} check in both")
        else:
            lines.append(f"  worst {check} difference {difference:+.1f} ps at {name}")
    for name, check, before, after, difference, reach in bounds:
        lines.append(f"  bound without clock latency at {name}: {check} {before:.1f} in the block, {after:.1f} in the "
                     f"view ({difference:+.1f}, clock insertion up to {reach:.1f})")
    if unchecked:
        lines.append(f"  no check in either: {len(unchecked)} ports, such as {', '.join(unchecked[:4])}")
    held = sorted(constant & set(flat))
    if held:
        lines.append(f"  held by case analysis, not compared: {', '.join(held)}")
    return failures, worst_difference, ports, lines


def print_ports(corner, ports, unlatched):
    """Print every compared port of one corner, block beside view."""
    print(f"\nviews: corner {corner}, slack of every port in ps, block and view")
    print(f"  {'port':24} {'dir':6} {'setup':>9} {'view':>9} {'apart':>6} {'hold':>9} {'view':>9} {'apart':>6}")
    for name, direction, row in sorted(ports, key=port_order):
        line = f"  {name:24} {direction:6}"
        for check in CHECKS:
            before, after = row[check]
            apart = None if None in row[check] else after - before
            line += f" {show(before):>9} {show(after):>9} {show(apart, '+'):>6}"
        if name in unlatched:
            line += "  bound without clock latency"
        elif all(pair == (None, None) for pair in row.values()):
            line += "  no check"
        print(line)


def judge_references(corner, path, limit):
    """Judge the reference pins of one corner's port delays against its mean clock arrival."""
    failures = []
    lines = []
    for pin, (early, late, clock, mean) in sorted(read_latencies(path).items(), key=lambda item: item[1][2]):
        offset = (early + late) / 2 - mean
        lines.append(f"  {clock} counts from {pin}, {(early + late) / 2:.2f} ps, "
                     f"{offset:+.2f} ps from the mean arrival {mean:.2f} ps")
        if abs(offset) > limit:
            failures.append(f"{corner} {clock}: the reference {pin} arrives {offset:+.2f} ps from the mean clock "
                            f"arrival of {mean:.2f} ps, beyond {limit:g} ps")
    return failures, lines


def write_details(path, details):
    with open(path, "w") as handle:
        handle.write("corner\tport\tdirection\tsetup block\tsetup view\thold block\thold view\n")
        for corner, name, direction, row in details:
            values = [show(value) for check in CHECKS for value in row[check]]
            handle.write("\t".join([corner, name, direction] + values) + "\n")


def compare(args):
    if len(args.libs) != len(args.corners) or len(args.sdcs) != len(args.corners):
        fail("give one Liberty view and one set of constraints for each corner")
    flat_folder = Path(args.flat or args.work)
    failures = []
    reference_failures = []
    details = []
    summary = []
    sections = []
    for corner, lib, sdc in zip(args.corners, args.libs, args.sdcs):
        exemptions = read_exemptions(sdc)
        flat = read_table(flat_folder / f"flat_{corner}.txt")
        view = read_table(Path(args.work) / f"view_{corner}.txt")
        found, worst_difference, ports, lines = compare_corner(corner, flat, view, read_view(lib), exemptions,
                                                               args.limit)
        missed, reference_lines = judge_references(corner, flat_folder / f"latency_{corner}.txt",
                                                   args.reference_limit)
        print_ports(corner, ports, exemptions[1])
        failures += found
        reference_failures += missed
        details += [(corner, name, direction, row) for name, direction, row in ports]
        summary.append((corner, worst_difference))
        sections.append(lines[:1] + [f"  constraints {sdc}"] + reference_lines + lines[1:])
    write_details(Path(args.work) / "ports.tsv", details)
    for lines in sections:
        print("\n".join(lines))

    print(f"\nviews: worst difference of view from block, limit {args.limit:g} ps")
    for corner, worst_difference in summary:
        parts = []
        for check in CHECKS:
            difference, name = worst_difference[check]
            parts.append(f"{check} {difference:+.1f} ps at {name}" if name else f"{check} none")
        print(f"  {corner}: " + ", ".join(parts))
    every = reference_failures + failures
    for failure in every[:args.show]:
        print(f"  {failure}")
    if len(every) > args.show:
        print(f"  ... and {len(every) - args.show} more, in {Path(args.work) / 'ports.tsv'}")
    if reference_failures:
        print(f"views: FAIL: {len(reference_failures)} reference pins lie more than {args.reference_limit:g} ps "
              f"from their corner's mean clock arrival")
    else:
        print(f"views: PASS: each corner's port delays count from within {args.reference_limit:g} ps "
              f"of its mean clock arrival")
    if failures:
        print(f"views: FAIL: {len(failures)} port checks disagree between the view and the block")
    else:
        print("views: PASS: the views time every port as the block does")
    return 1 if every else 0


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty views against the flat block")
    steps = parser.add_subparsers(dest="step", required=True)

    wrapper = steps.add_parser("wrapper", help="write a top that holds the view as one cell")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--top", default="ilb_view")
    wrapper.add_argument("--instance", default="u_ilb")
    wrapper.add_argument("--output", required=True)

    boundary = steps.add_parser("boundary-sdc", help="write the hand-off constraints for the view's top")
    boundary.add_argument("--sdc", required=True)
    boundary.add_argument("--lib", required=True)
    boundary.add_argument("--latency", required=True, help="reference pin latencies of the flat block")
    boundary.add_argument("--corner", required=True)
    boundary.add_argument("--output", required=True)

    check = steps.add_parser("compare", help="set the views' port slacks beside the block's")
    check.add_argument("--work", required=True, help="folder with view_CORNER.txt")
    check.add_argument("--flat", help="folder with flat_CORNER.txt; default --work")
    check.add_argument("--sdcs", nargs="+", required=True, help="the hand-off constraints of each corner")
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--libs", nargs="+", required=True, help="the Liberty view of each corner")
    check.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    check.add_argument("--reference-limit", type=float, default=0.25,
                       help="largest distance in ps of a reference pin from its corner's mean clock arrival")
    check.add_argument("--show", type=int, default=20, help="failures to print")

    args = parser.parse_args()
    if args.step == "wrapper":
        return write_wrapper(args)
    if args.step == "boundary-sdc":
        return write_boundary_sdc(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
