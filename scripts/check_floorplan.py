#!/usr/bin/env python3
"""Floorplan and scan check of the placed ilb."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
CHANNEL = 20.0
HALO = 1.0
MIN_TAPPED_ROW = 14.0
CHAIN_COUNT = 8
APB_CHAIN = 7


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail=""):
        state = "pass" if passed else "FAIL"
        print(f"  {state}: {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failures.append(name)


# Settings

def read_settings(config, names):
    """Evaluate the flow settings with make, so that includes and overrides count."""
    rules = "".join(f"print-{name}:\n\t@echo '{name}=$({name})'\n" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write(rules)
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", config, "-f", printer.name,
             "FLOW_HOME=/nonexistent"] + [f"print-{name}" for name in names],
            capture_output=True, text=True, check=False)
    finally:
        os.unlink(printer.name)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


# LEF

def read_lef_masters(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF

def def_statements(path):
    """Yield (section, statement words); statements end at ';'."""
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            for word in line.split():
                if word == ";":
                    if words:
                        yield section, words
                    words = []
                    continue
                if not words and word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                          "VIAS", "ROWS"):
                    section = word
                if not words and word == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    if word == section:
                        section = None
                    words = []
                    continue
                words.append(word)
            if words and words[0] in ("ROW", "DIEAREA", "UNITS", "DESIGN", "VERSION", "TRACKS",
                                      "GCELLGRID", "DIVIDERCHAR", "BUSBITCHARS") and words[-1] == ";":
                yield section, words[:-1]
                words = []


def points_of(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            points.append((words[index + 1], words[index + 2]))
            index = close + 1
            continue
        index += 1
    return points


def read_def(path):
    design = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {}, "blockages": [],
              "special": [], "wires": [], "nets": {}}
    for section, words in def_statements(path):
        head = words[0]
        if head == "UNITS":
            design["units"] = int(words[-1])
        elif head == "DIEAREA":
            design["die"] = [(int(x), int(y)) for x, y in points_of(words)]
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x = int(words[words.index("DO") + 1])
            step_x = int(words[words.index("STEP") + 1])
            design["rows"].append((words[1], x, y, x + count_x * step_x))
        elif section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            placed = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
            design["components"][name] = (master, placed)
        elif section == "PINS" and head == "-":
            read_pin(design, words)
        elif section == "BLOCKAGES" and head == "-":
            if words[1] == "PLACEMENT":
                corners = [(int(x), int(y)) for x, y in points_of(words)]
                design["blockages"].append((corners[0], corners[1], "+ SOFT" not in " ".join(words)))
        elif section == "SPECIALNETS" and head == "-":
            read_routing(design["special"], words, special=True)
        elif section == "NETS" and head == "-":
            read_net(design, words)
    return design


def read_pin(design, words):
    name = words[1]
    net = words[words.index("NET") + 1] if "NET" in words else name
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    shapes = []
    placed = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            x0, y0, x1, y1 = (int(words[index + 3]), int(words[index + 4]),
                              int(words[index + 7]), int(words[index + 8]))
            shapes.append([layer, x0, y0, x1, y1, placed])
            index += 9
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            for shape in shapes:
                if shape[5] is None:
                    shape[5] = placed
            index += 6
            continue
        index += 1
    boxes = []
    for layer, x0, y0, x1, y1, place in shapes:
        if place is None:
            continue
        px, py, orient = place
        if orient in ("N", "FN", "S", "FS"):
            sign_x = -1 if orient in ("S", "FN") else 1
            sign_y = -1 if orient in ("S", "FS") else 1
            xs = sorted((px + sign_x * x0, px + sign_x * x1))
            ys = sorted((py + sign_y * y0, py + sign_y * y1))
        else:
            xs = sorted((px + y0, px + y1))
            ys = sorted((py + x0, py + x1))
        boxes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    design["pins"][name] = {"net": net, "use": use, "direction": direction, "boxes": boxes}


def read_routing(store, words, special):
    """Collect (net, layer, width, points, via) from a routed net statement."""
    net = words[1]
    starts = [i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")
              and i + 1 < len(words) and re.fullmatch(r"M\d+|Pad", words[i + 1])]
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(words)
        layer = words[start + 1]
        cursor = start + 2
        width = 0
        if special and cursor < end and words[cursor].isdigit():
            width = int(words[cursor])
            cursor += 1
        points = []
        via = None
        while cursor < end:
            word = words[cursor]
            if word == "(":
                close = words.index(")", cursor)
                x, y = words[cursor + 1], words[cursor + 2]
                last = points[-1] if points else ("0", "0")
                points.append((last[0] if x == "*" else x, last[1] if y == "*" else y))
                cursor = close + 1
                continue
            if word == "+":
                if cursor + 1 < end and words[cursor + 1] in ("SHAPE", "STYLE", "MASK"):
                    cursor += 3
                    continue
                break
            if not re.fullmatch(r"-?\d+", word):
                via = word
            cursor += 1
        store.append((net, layer, width, [(int(x), int(y)) for x, y in points], via))


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design["nets"][name] = connections
    if "ROUTED" in words or "FIXED" in words:
        read_routing(design["wires"], words, special=False)


# Geometry

def inside_polygon(x, y, polygon):
    inside = False
    for i, (xi, yi) in enumerate(polygon):
        xj, yj = polygon[(i + 1) % len(polygon)]
        if (yi > y) != (yj > y):
            if x < xi + (y - yi) * (xj - xi) / (yj - yi):
                inside = not inside
    return inside


def polygon_area(polygon):
    total = 0
    for i, (xi, yi) in enumerate(polygon):
        xj, yj = polygon[(i + 1) % len(polygon)]
        total += xi * yj - xj * yi
    return abs(total) / 2


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(design, masters, name):
    master, placed = design["components"][name]
    width, height = masters[master]["size"]
    units = design["units"]
    x, y, orient, _ = placed
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


# Checks

def check_outline(design, report):
    print("Outline")
    die = design["die"]
    report.check("die is an L with six corners", len(die) == 6, f"{len(die)} corners")
    if len(die) != 6:
        return None
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    x0, x1, y0, y1 = xs[0], xs[-1], ys[0], ys[-1]
    inner = [(x, y) for x, y in die if x not in (x0, x1) and y not in (y0, y1)]
    report.check("outline has one inner corner", len(inner) == 1)
    if len(inner) != 1:
        return None
    notch = (inner[0][0], inner[0][1], x1, y1)
    top_right_open = not inside_polygon((x1 + notch[0]) / 2, (y1 + notch[1]) / 2, die)
    report.check("notch at the top right", top_right_open)
    units = design["units"]
    print(f"    bounding box {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, notch "
          f"{(notch[2] - notch[0]) / units:.2f} x {(notch[3] - notch[1]) / units:.2f} um")
    return notch


def check_notch(design, masters, notch, report):
    print("Notch")
    cells = [name for name, (master, placed) in design["components"].items()
             if placed and overlaps(component_box(design, masters, name), notch)]
    report.check("no cell in the notch", not cells, ", ".join(cells[:5]))
    rows = [name for name, x0, y, x1 in design["rows"]
            if overlaps((x0, y, x1, y + 270), notch)]
    report.check("no row in the notch", not rows, ", ".join(rows[:5]))
    pins = [name for name, pin in design["pins"].items()
            if any(overlaps(box[1:], notch) for box in pin["boxes"])]
    report.check("no pin in the notch", not pins, ", ".join(pins[:5]))
    for kind, store in (("supply wire or via", design["special"]), ("signal wire", design["wires"])):
        inside = []
        for net, layer, width, points, via in store:
            half = width // 2
            if len(points) >= 2:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    box = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
                    if overlaps(box, notch):
                        inside.append(f"{net} {layer}")
            elif points and notch[0] <= points[0][0] <= notch[2] and notch[1] <= points[0][1] <= notch[3]:
                inside.append(f"{net} {layer} via")
        report.check(f"no {kind} in the notch", not inside, ", ".join(sorted(set(inside))[:5]))


def core_outline(design):
    """The die moved inward by the margin that the first row keeps from it."""
    die = design["die"]
    margin = min(y for _, _, y, _ in design["rows"]) - min(y for _, y in die)
    signed = sum(xi * yj - xj * yi for (xi, yi), (xj, yj) in zip(die, die[1:] + die[:1]))
    turn = 1 if signed > 0 else -1
    core = []
    for i, (x, y) in enumerate(die):
        hx, hy = die[i - 1]
        jx, jy = die[(i + 1) % len(die)]
        for dx, dy in ((x - hx, y - hy), (jx - x, jy - y)):
            length = abs(dx) + abs(dy)
            x -= turn * margin * dy // length
            y += turn * margin * dx // length
        core.append((x, y))
    return core


def check_utilization(design, masters, target, tolerance, report):
    print("Utilization")
    units = design["units"]
    core_area = polygon_area(core_outline(design)) / units ** 2
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, (master, placed) in design["components"].items():
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
        elif "WELLTAP" in kind or "ENDCAP" in kind or master.startswith("TAPCELL"):
            area["taps"] += width * height
        elif "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        else:
            area["cells"] += width * height
    utilization = 100 * sum(area.values()) / core_area
    print(f"    core {core_area:.1f} um2, cells {area['cells']:.1f}, taps {area['taps']:.1f}, "
          f"macros {area['macros']:.1f}: {utilization:.1f}%")
    report.check(f"utilization within {target:g} +- {tolerance:g}%",
                 abs(utilization - target) <= tolerance, f"{utilization:.1f}%")


def macro_pairs(design):
    pairs = {}
    for name, (master, placed) in design["components"].items():
        match = re.search(r"\\?\[(\d+)\\?\]", name)
        role = "llr" if re.search("llr", name, re.I) else "ext" if re.search("ext", name, re.I) else None
        if match and role and master.startswith("fakeram"):
            pairs.setdefault(int(match.group(1)), {})[role] = name
    return pairs


def check_macros(design, masters, notch, report):
    print("Macros")
    units = design["units"]
    pairs = macro_pairs(design)
    complete = sorted(index for index, pair in pairs.items() if len(pair) == 2)
    report.check("nine complete bank pairs", complete == list(range(9)), f"pairs {complete}")
    if complete != list(range(9)):
        return
    core = core_outline(design)
    core_left = min(x for x, _ in core)
    orient_faults = []
    channel_faults = []
    rows = {}
    for index in complete:
        ext = component_box(design, masters, pairs[index]["ext"])
        llr = component_box(design, masters, pairs[index]["llr"])
        if design["components"][pairs[index]["ext"]][1][2] != "FN":
            orient_faults.append(pairs[index]["ext"])
        if design["components"][pairs[index]["llr"]][1][2] != "N":
            orient_faults.append(pairs[index]["llr"])
        if llr[0] - ext[2] != round(CHANNEL * units) or llr[1] != ext[1]:
            channel_faults.append(f"pair {index}")
        rows.setdefault(ext[1], []).append((ext[0], llr[2], index))
    report.check("extrinsic banks mirrored (MY), LLR banks R0", not orient_faults, ", ".join(orient_faults))
    report.check(f"{CHANNEL:g} um channel inside each pair", not channel_faults, ", ".join(channel_faults))

    sizes = sorted(len(row) for row in rows.values())
    report.check("rows of six and three pairs", sizes == [3, 6], f"rows of {sizes}")
    abut_faults = []
    flush_faults = []
    for y, row in rows.items():
        row.sort()
        if row[0][0] != core_left:
            flush_faults.append(f"row at y {y / units:g}")
        for (_, right, _), (left, _, index) in zip(row, row[1:]):
            if left != right:
                abut_faults.append(f"pair {index}")
    report.check("pairs abut back to back", not abut_faults, ", ".join(abut_faults))
    report.check("each row flush to the left edge of its arm", not flush_faults, ", ".join(flush_faults))
    bottom_y = min(rows)
    report.check("six pairs in the bottom arm", len(rows[bottom_y]) == 6 and bottom_y < notch[1])
    grid_faults = [name for pair in pairs.values() for name in pair.values()
                   if (design["components"][name][1][1] - min(y for _, _, y, _ in design["rows"])) % 270
                   or design["components"][name][1][1] % 48]
    report.check("macros on the row and M4 track grid", not grid_faults, ", ".join(grid_faults[:4]))
    return rows


def check_keepouts(design, masters, rows, report):
    print("Keep-outs")
    units = design["units"]
    halo = round(HALO * units)
    macro_boxes = [component_box(design, masters, name) for name, (master, placed) in design["components"].items()
                   if masters[master]["class"].startswith("BLOCK")]
    intruders = []
    for name, (master, placed) in design["components"].items():
        if masters[master]["class"].startswith("BLOCK") or placed is None:
            continue
        box = component_box(design, masters, name)
        for macro in macro_boxes:
            grown = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            if overlaps(box, grown):
                intruders.append(name)
                break
    report.check(f"no cell within the {HALO:g} um halo of a macro", not intruders, ", ".join(intruders[:5]))

    core = core_outline(design)
    strip_faults = []
    for y, row in (rows or {}).items():
        right = max(end for _, end, _ in row)
        probe_y = y + 1
        arm_right = max(x for x in range(right, max(cx for cx, _ in core) + 1, 54)
                        if inside_polygon(x, probe_y, core)) if inside_polygon(right, probe_y, core) else right
        strip = (arm_right - right) / units
        if 0 < strip < MIN_TAPPED_ROW:
            covered = any(b[0][0] <= right and b[1][0] >= arm_right - 54 and b[2] for b in design["blockages"])
            if not covered:
                strip_faults.append(f"{strip:.2f} um right of the row at y {y / units:g}")
    report.check(f"strips under {MIN_TAPPED_ROW:g} um beside a macro row are blocked", not strip_faults,
                 ", ".join(strip_faults))


def check_pins(design, notch, rows, report):
    print("Pins")
    units = design["units"]
    die = design["die"]
    left = min(x for x, _ in die)
    bottom = min(y for _, y in die)
    top = max(y for _, y in die)
    side_faults = []
    decoder_x = []
    detector_band = (notch[1], max(rows) if rows else top)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["boxes"]:
            continue
        _, x0, y0, x1, y1 = pin["boxes"][0]
        if name.startswith("det_"):
            good = x0 == left and detector_band[0] <= y0 and y1 <= detector_band[1]
        elif name.startswith("dec_") or name in ("clk", "rst_n"):
            good = y0 == bottom
            decoder_x.append((x0 + x1) / 2)
        elif name.startswith(("apb_", "sts_", "scan_")) or name in ("pclk", "presetn"):
            good = y1 == top and x1 <= notch[0]
        else:
            good = False
        if not good:
            side_faults.append(name)
    report.check("every pin on its edge (detector pins between the inner corner and the left banks)",
                 not side_faults, ", ".join(side_faults[:6]))
    if decoder_x and rows:
        bank_row = rows[min(rows)]
        field_centre = (min(x for x, _, _ in bank_row) + max(x for _, x, _ in bank_row)) / 2
        block_centre = (min(decoder_x) + max(decoder_x)) / 2
        span = (max(decoder_x) - min(decoder_x)) / units
        offset = abs(block_centre - field_centre) / units
        print(f"    decoder pins span {span:.1f} um, {offset:.1f} um off the bank field centre")
        report.check("decoder pins in one block under the bank field centre", offset <= 10 and span <= 240)


def check_layers(design, settings, report):
    print("Routing layers")
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check("signal routing within M1 to M7", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"{low} to {high}")
    report.check("clock routing within M1 to M7", settings.get("MIN_CLK_ROUTING_LAYER", "M1") in SIGNAL_LAYERS)
    signal_high = [f"{net} {layer}" for net, layer, _, _, _ in design["wires"] if layer in SUPPLY_ONLY_LAYERS]
    report.check("no signal wire on M8 or M9", not signal_high, ", ".join(signal_high[:4]))
    pin_high = [name for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and any(b[0] in SUPPLY_ONLY_LAYERS for b in pin["boxes"])]
    report.check("no signal pin on M8 or M9", not pin_high, ", ".join(pin_high[:4]))
    m7_straps = [net for net, layer, width, points, via in design["special"]
                 if layer == "M7" and len(points) >= 2 and via is None]
    report.check("M7 holds no supply strap", not m7_straps, f"{len(m7_straps)} straps")
    top_straps = {layer for _, layer, _, points, _ in design["special"] if len(points) >= 2}
    report.check("supply straps on M8 and M9", SUPPLY_ONLY_LAYERS <= top_straps)


def check_chains(design, masters, report):
    print("Scan chains")
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    if not any(f"scan_in[{i}]" in design["pins"] or f"scan_in\\[{i}\\]" in design["pins"]
               for i in range(CHAIN_COUNT)):
        report.check("scan ports present", False)
        return

    def driver_of(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif inst in design["components"]:
                master = design["components"][inst][0]
                if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    return (inst, pin)
        return None

    def clock_port(inst):
        clock_pin = "clk" if masters[design["components"][inst][0]]["class"].startswith("BLOCK") else "CLK"
        net = pin_net.get((inst, clock_pin))
        for _ in range(64):
            if net is None:
                return None
            source = driver_of(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design["components"][source[0]][0]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            else:
                inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
                net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        return None

    def samples_other_clock(flop, depth=3):
        """Whether a flop's data comes, through a few gates, from a flop of another clock."""
        own = clock_port(flop)
        frontier = [pin_net.get((flop, "D"))]
        for _ in range(depth):
            following = []
            for net in frontier:
                source = driver_of(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                master = design["components"][source[0]][0]
                if source[0] in scan_flops or masters[master]["class"].startswith("BLOCK"):
                    if clock_port(source[0]) != own:
                        return True
                    continue
                following += [pin_net.get((source[0], p)) for p, d in masters[master]["pins"].items()
                              if d == "INPUT"]
            frontier = following
        return False

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def reachable(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif inst in design["components"]:
                    master = design["components"][inst][0]
                    if re.match(r"(BUF|INV|HB|CKINV)", master) and masters[master]["pins"].get(pin) == "INPUT":
                        outputs = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                        if outputs and (inst, outputs[0]) in pin_net:
                            queue.append(pin_net[(inst, outputs[0])])
        return found

    seen = set()
    faults = []
    stitched = 0
    for chain in range(CHAIN_COUNT):
        in_port = next((p for p in (f"scan_in[{chain}]", escaped(f"scan_in[{chain}]")) if p in design["pins"]), None)
        out_port = next((p for p in (f"scan_out[{chain}]", escaped(f"scan_out[{chain}]")) if p in design["pins"]), None)
        net = design["pins"][in_port]["net"] if in_port else None
        members = []
        reaches_out = False
        while net is not None:
            ends = reachable(net)
            if ("PIN", out_port) in ends and members:
                reaches_out = True
            next_flop = [inst for inst, pin in ends if inst != "PIN"]
            if len(next_flop) != 1:
                break
            flop = next_flop[0]
            if flop in seen:
                faults.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not members:
            faults.append(f"chain {chain} is not stitched")
            continue
        stitched += 1
        if not reaches_out:
            faults.append(f"chain {chain} does not end at scan_out")
        domains = {clock_port(flop) for flop in members}
        wanted = {"pclk"} if chain == APB_CHAIN else {"clk"}
        if domains != wanted:
            faults.append(f"chain {chain} clocked from {sorted(str(d) for d in domains)}")
        last = members[-1]
        if samples_other_clock(last):
            faults.append(f"chain {chain} ends on a synchronizer's first stage {last}")
        print(f"    chain {chain}: {len(members)} flops from {sorted(str(d) for d in domains)}")
    missing = len(scan_flops - seen)
    report.check(f"{CHAIN_COUNT} chains from scan_in to scan_out, one clock each", not faults, "; ".join(faults[:4]))
    report.check("every scan flop in a chain", stitched == 0 or missing == 0, f"{missing} left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--utilization", type=float, default=48.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"check_floorplan: no LEF in {args.lef_dir}")
    masters = read_lef_masters(lefs)
    settings = read_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"])
    print(f"Reading {args.def_file}")
    design = read_def(args.def_file)
    unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
    if unknown:
        sys.exit(f"check_floorplan: masters without LEF: {', '.join(unknown[:5])}")

    report = Report()
    notch = check_outline(design, report)
    if notch:
        check_notch(design, masters, notch, report)
        check_utilization(design, masters, args.utilization, args.utilization_tolerance, report)
        rows = check_macros(design, masters, notch, report)
        check_keepouts(design, masters, rows, report)
        check_pins(design, notch, rows, report)
    check_layers(design, settings, report)
    check_chains(design, masters, report)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
