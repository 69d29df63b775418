#!/usr/bin/env python3
# Frozen supply grid and macros of a revision

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

PROGRAM = "compare_frozen_layout"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FIXED_STATES = {"FIXED", "COVER", "FIRM"}
NET_ATTRIBUTES = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
QUOTED = re.compile(r'"[^"]*"|\S+')
COMMENT = re.compile(r'(^|\s)#.*')
TAIL_BYTES = 4096


class DefError(Exception):
    pass


def say(text):
    print(f"{PROGRAM}: {text}", flush=True)


def split(text):
    if "#" in text:
        text = COMMENT.sub("", text)
    if '"' in text:
        return QUOTED.findall(text)
    return text.split()


def layer_order(layer):
    digits = re.search(r"(\d+)$", layer)
    return (int(digits.group(1)) if digits else 1000, layer)


class Tokens:
    def __init__(self, path, lines, number):
        self.path = path
        self.lines = lines
        self.number = number
        self.items = []
        self.index = 0

    def fill(self, count):
        while len(self.items) - self.index < count:
            try:
                self.number, text = next(self.lines)
            except StopIteration:
                return False
            if self.index:
                del self.items[:self.index]
                self.index = 0
            self.items.extend(split(text))
        return True

    def peek(self, offset=0):
        if not self.fill(offset + 1):
            return None
        return self.items[self.index + offset]

    def next(self, section):
        if not self.fill(1):
            raise self.error(f"the file ends inside {section}")
        token = self.items[self.index]
        self.index += 1
        return token

    def expect(self, token, section):
        found = self.next(section)
        if found != token:
            raise self.error(f"expected '{token}' in {section}, found '{found}'")

    def integer(self, section):
        token = self.next(section)
        try:
            return int(token)
        except ValueError:
            raise self.error(f"expected a number in {section}, found '{token}'") from None

    def point(self, previous, section):
        self.expect("(", section)
        values = []
        for axis in range(2):
            token = self.next(section)
            if token == "*":
                if previous is None:
                    raise self.error(f"'*' without a previous point in {section}")
                values.append(previous[axis])
                continue
            try:
                values.append(int(token))
            except ValueError:
                raise self.error(f"expected a coordinate in {section}, found '{token}'") from None
        if self.peek() != ")":
            values.append(self.integer(section))
        self.expect(")", section)
        return tuple(values)

    def error(self, text):
        return DefError(f"{self.path}:{self.number}: {text}")


def text_of(point):
    return "( " + " ".join(str(value) for value in point) + " )"


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die_area = None
        self.tracks = set()
        self.vias = {}
        self.via_layers = {}
        self.macros = {}
        self.components = 0
        self.special_nets = []
        self.shapes = {}
        self.via_shapes = {}
        self.via_names = {}

    def add_wire(self, net, layer, key):
        self.shapes[net].setdefault(layer, collections.Counter())[key] += 1

    def add_via(self, net, via, key):
        self.via_shapes[net].setdefault(via, collections.Counter())[key] += 1

    def cut_layer(self, via):
        if via not in self.via_layers:
            raise DefError(f"{self.path}: via {via} is used by a supply net but not defined in the VIAS section")
        layers = self.via_layers[via]
        if isinstance(layers, str):
            return layers
        cuts = sorted(set(layers) - self.tracks)
        if len(cuts) != 1:
            raise DefError(f"{self.path}: cannot tell the cut layer of via {via} from its layers {' '.join(layers)}")
        return cuts[0]

    def resolve_vias(self):
        for net, vias in self.via_shapes.items():
            for via, keys in vias.items():
                layer = self.cut_layer(via)
                self.shapes[net].setdefault(layer, collections.Counter()).update(keys)
                self.via_names.setdefault((net, layer), set()).add(via)
        self.via_shapes = {}


# Read the vias and their cut layers
# A via is compared on its cut layer, so via7_8 counts as V7 although it lands on M8.
# Without a LAYERS list the cut is the one RECT layer that has no TRACKS.
def read_vias(tokens, layout):
    section = "VIAS"
    declared = tokens.integer(section)
    tokens.expect(";", section)
    while True:
        token = tokens.next(section)
        if token == "END":
            tokens.expect(section, section)
            break
        if token != "-":
            raise tokens.error(f"expected '-' or END in {section}, found '{token}'")
        name = tokens.next(section)
        body = []
        while (token := tokens.next(section)) != ";":
            body.append(token)
        if name in layout.vias:
            raise tokens.error(f"via {name} is defined twice")
        layout.vias[name] = " ".join(body)
        if "LAYERS" in body:
            index = body.index("LAYERS")
            if len(body) < index + 4:
                raise tokens.error(f"via {name} has an incomplete LAYERS list")
            layout.via_layers[name] = body[index + 2]
        else:
            layout.via_layers[name] = [body[index + 1] for index, word in enumerate(body[:-1])
                                       if word in ("RECT", "POLYGON")]
    if len(layout.vias) != declared:
        raise tokens.error(f"VIAS declares {declared} vias but holds {len(layout.vias)}")


# Keep the fixed components outside the ignored masters
def read_component(path, number, words, layout, ignored):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}:{number}: cannot parse the component statement")
    name, master = words[1], words[2]
    for index, word in enumerate(words[3:-1], start=3):
        if words[index - 1] != "+" or word not in FIXED_STATES:
            continue
        if len(words) < index + 7 or words[index + 1] != "(" or words[index + 4] != ")" \
                or words[index + 5] not in ORIENTS:
            raise DefError(f"{path}:{number}: cannot parse the placement of {name}")
        try:
            x, y = int(words[index + 2]), int(words[index + 3])
        except ValueError:
            raise DefError(f"{path}:{number}: cannot parse the location of {name}") from None
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in ignored):
            return
        if name in layout.macros:
            raise DefError(f"{path}:{number}: component {name} is placed twice")
        layout.macros[name] = f"{master} {word} ( {x} {y} ) {words[index + 5]}"
        return


def read_components(path, lines, header, number, layout, ignored):
    if len(header) != 3 or header[2] != ";" or not header[1].isdigit():
        raise DefError(f"{path}:{number}: cannot parse the COMPONENTS header")
    declared = int(header[1])
    statement = []
    for number, text in lines:
        stripped = text.strip()
        if not statement:
            if not stripped:
                continue
            if stripped.startswith("END"):
                if stripped.split() != ["END", "COMPONENTS"]:
                    raise DefError(f"{path}:{number}: cannot parse '{stripped}' in COMPONENTS")
                break
            if not stripped.startswith("- "):
                raise DefError(f"{path}:{number}: cannot parse '{stripped[:60]}' in COMPONENTS")
            if stripped.endswith(";"):
                layout.components += 1
                if "FIXED" in stripped or "COVER" in stripped or "FIRM" in stripped:
                    read_component(path, number, split(stripped), layout, ignored)
                continue
        statement.append(stripped)
        if stripped.endswith(";"):
            layout.components += 1
            read_component(path, number, split(" ".join(statement)), layout, ignored)
            statement = []
    else:
        raise DefError(f"{path}: the file ends inside COMPONENTS")
    if layout.components != declared:
        raise DefError(f"{path}:{number}: COMPONENTS declares {declared} components but holds {layout.components}")


# Split one wire into segments between its points and vias at its points
def read_points(tokens, layout, net, layer, width, options, section):
    previous = None
    mask = ""
    shapes = 0
    while True:
        token = tokens.peek()
        if token == "(":
            point = tokens.point(previous, section)
            if previous is not None and net:
                ends = sorted((previous, point))
                layout.add_wire(net, layer, f"{width}{options}{mask} {text_of(ends[0])} {text_of(ends[1])}")
            shapes += previous is not None
            previous = point
            mask = ""
        elif token == "MASK":
            tokens.next(section)
            mask = f" MASK {tokens.next(section)}"
        elif token in ("NEW", "+", ";", None):
            break
        else:
            via = tokens.next(section)
            if previous is None:
                raise tokens.error(f"via {via} before any point in {section}")
            orient = f" {tokens.next(section)}" if tokens.peek() in ORIENTS else ""
            array = ""
            if tokens.peek() == "DO":
                words = [tokens.next(section) for _ in range(8)]
                if words[2] != "BY" or words[4] != "STEP":
                    raise tokens.error(f"cannot parse the via array of {via} in {section}")
                array = " " + " ".join(words)
            if net:
                layout.add_via(net, via, f"{via}{orient} {text_of(previous)}{array}{options}{mask}")
            shapes += 1
            mask = ""
    if previous is None:
        raise tokens.error(f"a {layer} wire without points in {section}")
    if not shapes and net:
        layout.add_wire(net, layer, f"{width}{options}{mask} {text_of(previous)}")


def read_wiring(tokens, layout, net, section):
    while True:
        layer = tokens.next(section)
        width = tokens.integer(section)
        shape = style = ""
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
            tokens.next(section)
            if tokens.next(section) == "SHAPE":
                shape = f" {tokens.next(section)}"
            else:
                style = f" STYLE {tokens.next(section)}"
        read_points(tokens, layout, net, layer, width, f"{shape}{style}", section)
        if tokens.peek() != "NEW":
            return
        tokens.next(section)


def read_mask(tokens, section):
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.next(section)
        tokens.next(section)
        return f" MASK {tokens.next(section)}"
    return ""


def read_special_net(tokens, layout, name, net):
    section = f"special net {name}"
    while tokens.peek() == "(":
        while tokens.next(section) != ")":
            pass
    shape = ""
    while True:
        token = tokens.next(section)
        if token == ";":
            return
        if token != "+":
            raise tokens.error(f"cannot parse '{token}' in {section}")
        keyword = tokens.next(section)
        if keyword in ("ROUTED", "FIXED", "COVER"):
            read_wiring(tokens, layout, net, section)
        elif keyword == "SHIELD":
            tokens.next(section)
            read_wiring(tokens, layout, net, section)
        elif keyword == "RECT":
            layer = tokens.next(section)
            mask = read_mask(tokens, section)
            first, second = tokens.point(None, section), tokens.point(None, section)
            low = (min(first[0], second[0]), min(first[1], second[1]))
            high = (max(first[0], second[0]), max(first[1], second[1]))
            if net:
                layout.add_wire(net, layer, f"RECT{shape}{mask} {text_of(low)} {text_of(high)}")
        elif keyword == "POLYGON":
            layer = tokens.next(section)
            mask = read_mask(tokens, section)
            points = [tokens.point(None, section)]
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1], section))
            if net:
                layout.add_wire(net, layer, f"POLYGON{shape}{mask} " + " ".join(text_of(point) for point in points))
        elif keyword == "VIA":
            via = tokens.next(section)
            mask = read_mask(tokens, section)
            orient = f" {tokens.next(section)}" if tokens.peek() in ORIENTS else ""
            if tokens.peek() != "(":
                raise tokens.error(f"via {via} without points in {section}")
            while tokens.peek() == "(":
                point = tokens.point(None, section)
                if net:
                    layout.add_via(net, via, f"{via}{orient} {text_of(point)}{shape}{mask}")
        elif keyword == "SHAPE":
            shape = f" {tokens.next(section)}"
        elif keyword == "WIDTH":
            tokens.next(section)
            tokens.integer(section)
        elif keyword in NET_ATTRIBUTES:
            while tokens.peek() not in ("+", ";", None):
                tokens.next(section)
        else:
            raise tokens.error(f"cannot parse '+ {keyword}' in {section}")


def read_special_nets(tokens, layout, wanted):
    section = "SPECIALNETS"
    declared = tokens.integer(section)
    tokens.expect(";", section)
    while True:
        token = tokens.next(section)
        if token == "END":
            tokens.expect(section, section)
            break
        if token != "-":
            raise tokens.error(f"expected '-' or END in {section}, found '{token}'")
        name = tokens.next(section)
        if name in layout.special_nets:
            raise tokens.error(f"special net {name} appears twice")
        layout.special_nets.append(name)
        net = name if name in wanted else None
        if net:
            layout.shapes[net] = {}
            layout.via_shapes[net] = {}
        read_special_net(tokens, layout, name, net)
    if len(layout.special_nets) != declared:
        raise tokens.error(f"SPECIALNETS declares {declared} nets but holds {len(layout.special_nets)}")


def read_statement(first, lines, path, number):
    words = split(first)
    while words[-1:] != [";"]:
        try:
            number, text = next(lines)
        except StopIteration:
            raise DefError(f"{path}: the file ends inside the {words[0]} statement") from None
        words.extend(split(text))
    return words, number


def ends_with_design(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - TAIL_BYTES))
        tail = handle.read().decode("latin-1")
    return re.search(r"^\s*END\s+DESIGN\b", tail, re.MULTILINE) is not None


# Read one DEF up to the end of its COMPONENTS and SPECIALNETS
# Reading stops before NETS, so the tail and the file's size and time are checked
# instead, to catch a DEF that the flow is still writing.
def read_def(label, path, wanted, ignored):
    say(f"reading {label} {path}")
    start = time.monotonic()
    try:
        before = os.stat(path)
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    layout = Layout(path)
    done = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, text in lines:
            stripped = text.lstrip()
            if not stripped or stripped[0] not in "UDTVCSE":
                continue
            keyword = stripped.split(None, 1)[0]
            if keyword == "UNITS":
                words, number = read_statement(text, lines, path, number)
                layout.units = " ".join(words[1:-1])
            elif keyword == "DIEAREA":
                words, number = read_statement(text, lines, path, number)
                layout.die_area = " ".join(words[1:-1])
            elif keyword == "TRACKS":
                words, number = read_statement(text, lines, path, number)
                if "LAYER" in words:
                    layout.tracks.update(words[words.index("LAYER") + 1:-1])
            elif keyword in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                if keyword in done:
                    raise DefError(f"{path}:{number}: a second {keyword} section")
                if keyword == "COMPONENTS":
                    read_components(path, lines, split(text), number, layout, ignored)
                else:
                    tokens = Tokens(path, lines, number)
                    tokens.items = split(text)[1:]
                    if keyword == "VIAS":
                        read_vias(tokens, layout)
                    else:
                        read_special_nets(tokens, layout, wanted)
                    if tokens.index < len(tokens.items):
                        raise tokens.error(f"unexpected '{tokens.items[tokens.index]}' after END {keyword}")
                done.add(keyword)
                if {"COMPONENTS", "SPECIALNETS"} <= done:
                    break

    # Check the sections and that the file is whole
    for keyword in ("COMPONENTS", "SPECIALNETS"):
        if keyword not in done:
            raise DefError(f"{path}: no {keyword} section")
    if layout.units is None or layout.die_area is None:
        raise DefError(f"{path}: no {'UNITS' if layout.units is None else 'DIEAREA'} statement")
    try:
        whole = ends_with_design(path)
        after = os.stat(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    if not whole:
        raise DefError(f"{path}: does not end with END DESIGN, so it is incomplete or still being written")
    if (after.st_size, after.st_mtime_ns) != (before.st_size, before.st_mtime_ns):
        raise DefError(f"{path}: changed while it was read, so it is still being written")
    for net in wanted:
        if net not in layout.shapes:
            raise DefError(f"{path}: no special net {net}")
    layout.resolve_vias()
    for net in wanted:
        if not any(layout.shapes[net].values()):
            raise DefError(f"{path}: special net {net} has no routed shapes")

    shapes = sum(sum(keys.values()) for layers in layout.shapes.values() for keys in layers.values())
    others = [name for name in layout.special_nets if name not in wanted]
    say(f"  {label}: {shapes} shapes of {', '.join(wanted)}, {layout.components} components"
        f" ({len(layout.macros)} fixed macros), {len(layout.vias)} vias, read in {time.monotonic() - start:.1f} s")
    if others:
        say(f"  {label}: other special nets not compared: {' '.join(others)}")
    return layout


def show_difference(title, base_only, revision_only, show):
    print(f"{title}: {sum(base_only.values())} only in the base, {sum(revision_only.values())} only in the revision")
    for side, keys in (("base", base_only), ("revision", revision_only)):
        listed = sorted(keys.elements())
        for key in listed[:show]:
            print(f"  {side:<9} {key}")
        if len(listed) > show:
            print(f"  {side:<9} ... {len(listed) - show} more")


def compare(base, revision, wanted, skipped, show):
    failures = []
    details = []
    compared = 0
    layers_compared = set()
    vias_used = set()
    row = "{:<8} {:<8} {:>10} {:>10}  {}"
    print(row.format("net", "layer", "base", "revision", "result"))

    # Compare supply shapes by net and layer
    for net in wanted:
        layers = sorted(set(base.shapes[net]) | set(revision.shapes[net]), key=layer_order)
        for layer in layers:
            base_keys = base.shapes[net].get(layer, collections.Counter())
            revision_keys = revision.shapes[net].get(layer, collections.Counter())
            counts = (sum(base_keys.values()), sum(revision_keys.values()))
            if layer in skipped:
                result = "skipped"
            else:
                compared += counts[0]
                layers_compared.add(layer)
                for layout in (base, revision):
                    vias_used.update(layout.via_names.get((net, layer), ()))
                if base_keys == revision_keys:
                    result = "equal"
                else:
                    result = "differs"
                    failures.append(f"{net} {layer}")
                    details.append((f"{net} {layer}", base_keys - revision_keys, revision_keys - base_keys))
            print(row.format(net, layer, *counts, result))

    # Compare the definitions of the vias kept
    changed = sorted(via for via in vias_used if base.vias.get(via) != revision.vias.get(via))
    print(row.format("vias", "defined", len(vias_used & set(base.vias)), len(vias_used & set(revision.vias)),
                     "differs" if changed else "equal"))
    if changed:
        failures.append("via definitions")
        details.append(("via definitions",
                        collections.Counter(f"{via} {base.vias.get(via, 'undefined')}" for via in changed),
                        collections.Counter(f"{via} {revision.vias.get(via, 'undefined')}" for via in changed)))

    # Compare macros
    names = set(base.macros) | set(revision.macros)
    moved = sorted(name for name in names if base.macros.get(name) != revision.macros.get(name))
    print(row.format("macros", "", len(base.macros), len(revision.macros), "differs" if moved else "equal"))
    if moved:
        failures.append("macros")
        details.append(("macros",
                        collections.Counter(f"{name} {base.macros[name]}" for name in moved if name in base.macros),
                        collections.Counter(f"{name} {revision.macros[name]}" for name in moved if name in revision.macros)))

    # Compare die area and units
    for title, first, second in (("die area", base.die_area, revision.die_area), ("units", base.units, revision.units)):
        print(row.format(title, "", "", "", "equal" if first == second else "differs"))
        if first != second:
            failures.append(title)
            details.append((title, collections.Counter([first]), collections.Counter([second])))

    for title, base_only, revision_only in details:
        show_difference(title, base_only, revision_only, show)
    return failures, compared, layers_compared


def main():
    parser = argparse.ArgumentParser(
        description="Hold a revision's supply shapes below the skipped layers and its fixed macros to the base DEF")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--skip-layers", default="", help="comma-separated layers left to another check")
    parser.add_argument("--nets", default="VDD,VSS", help="comma-separated supply nets")
    parser.add_argument("--ignore-masters", default="TAPCELL*,FILLER*",
                        help="comma-separated patterns of fixed masters that are not macros")
    parser.add_argument("--expect-macros", type=int, help="number of macros the base must hold")
    parser.add_argument("--show", type=int, default=5, help="differing shapes listed for each side")
    args = parser.parse_args()

    wanted = [net for net in args.nets.split(",") if net]
    skipped = {layer for layer in args.skip_layers.split(",") if layer}
    ignored = [pattern for pattern in args.ignore_masters.split(",") if pattern]
    try:
        base = read_def("base", args.base, wanted, ignored)
        revision = read_def("revision", args.revision, wanted, ignored)
        if args.expect_macros is not None and len(base.macros) != args.expect_macros:
            raise DefError(f"{args.base}: {len(base.macros)} fixed macros where {args.expect_macros} are expected")
        if not base.macros:
            raise DefError(f"{args.base}: no fixed macro outside {args.ignore_masters}")
        failures, compared, layers = compare(base, revision, wanted, skipped, args.show)
        if not compared:
            raise DefError(f"{args.base}: no supply shape outside the skipped layers {args.skip_layers}")
    except DefError as error:
        say(f"ERROR {error}")
        return 2

    if skipped:
        say(f"skipped layers: {','.join(sorted(skipped, key=layer_order))}")
    if failures:
        say(f"FAIL the revision differs from the base in {', '.join(failures)}")
        return 1
    say(f"PASS {compared} shapes of {', '.join(wanted)} on {len(layers)} layers, {len(base.macros)} macros,"
        f" the die area and units equal the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
