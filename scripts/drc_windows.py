#!/usr/bin/env python3
"""Windows that sign-off's DRC draws read, the die windows they share, and those that an ECO changes."""

import argparse
import collections
import math
import pathlib
import sys

import klayout.db as db

# Largest extent of a layer's shapes that are clipped to a window
WINDOW_MAX_UM = 20.0

# Routing metals and vias in the kit's GDS numbers (M2 to M9, V1 to V9).
# The tap that sign-off adds to each clip has none of them, so only these
# layers tell where a clip lies.
ROUTING_LAYERS = {20, 21} | {10 * level for level in range(3, 10)} | {10 * level + 5 for level in range(2, 10)}

# Share of a pitch that the grid fit may be off
GRID_SLACK = 0.02

# Room (um) between a clip's wires and the reach of its window
PLACE_SLACK_UM = 0.02

FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ROUTING_STATES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# The lowest right and top edges and the highest left and bottom edges (um)
# of a clip's wires. The clip's window, with its margin, reaches them all.
Reach = collections.namedtuple("Reach", "right top left bottom")
Clip = collections.namedtuple("Clip", "draw name reach tap")
Design = collections.namedtuple("Design", "path units die cells steps row_pitch taps nets")


def reach(layout, top):
    """Return the reach of the clip's wires, or None if it holds no wire."""
    right = top_edge = math.inf
    left = bottom = -math.inf
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            right = min(right, box.right)
            top_edge = min(top_edge, box.top)
            left = max(left, box.left)
            bottom = max(bottom, box.bottom)
    if right == math.inf:
        return None
    return Reach(*(edge * layout.dbu for edge in (right, top_edge, left, bottom)))


def windows(folder, name=None):
    """Return the window centres (in um, rounded) of one DRC folder and its file count, and each clip's reach if named."""
    boxes = set()
    clips = []
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window*.gds in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")

        # Take the window from the layers whose shapes it holds clipped, and
        # leave out the outline and the rails and straps that cross it whole
        box = db.Box()
        for layer in layout.layer_indexes():
            extent = top.bbox(layer)
            size = extent.to_dtype(layout.dbu)
            if not extent.empty() and size.width() < WINDOW_MAX_UM and size.height() < WINDOW_MAX_UM:
                box += extent
        if box.empty():
            sys.exit(f"drc_windows: {path} has no layer within {WINDOW_MAX_UM} um")
        centre = box.to_dtype(layout.dbu).center()
        boxes.add((round(centre.x, 2), round(centre.y, 2)))
        if name is not None:
            clips.append(Clip(name, path.name, reach(layout, top), box.to_dtype(layout.dbu)))
    return boxes, len(files), clips


def markers(folder):
    """Count the markers of each rule in the draw's violations.txt."""
    path = pathlib.Path(folder) / "violations.txt"
    if not path.is_file():
        sys.exit(f"drc_windows: {path} does not exist")
    counts = collections.Counter()
    with open(path) as table:
        for line in table:
            if line.strip():
                counts[line.split()[0]] += 1
    return counts


def numbers(words):
    """Return the integers among DEF words."""
    return [int(word) for word in words if word.lstrip("-").isdigit()]


def read_def(path):
    """Stream a DEF for its die, placed cells (fill left out), row steps, taps and each regular net's routing."""
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"drc_windows: {path} does not exist")
    units = die = None
    cells, nets, taps = {}, {}, []
    rows = collections.defaultdict(list)
    row_origins = set()
    seen, section, words = set(), None, []
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                keyword = words[0] if words else ""
                if keyword in ("COMPONENTS", "NETS"):
                    section = keyword
                    seen.add(keyword)
                elif keyword == "UNITS":
                    units = int(words[3])
                elif keyword == "ROW":
                    row_origins.add(int(words[4]))
                elif keyword == "DIEAREA":
                    while words[-1] != ";":
                        more = next(text, None)
                        if more is None:
                            sys.exit(f"drc_windows: {path} ends inside DIEAREA")
                        words += more.split()
                    corners = numbers(words)
                    die = list(zip(corners[::2], corners[1::2]))
                words = []
                continue

            line_words = line.split()
            if not line_words:
                continue
            if not words and line_words[0] == "END":
                section = None
                continue
            words += line_words
            if words[-1] != ";":
                continue

            # Components
            if section == "COMPONENTS":
                name, master = words[1], sys.intern(words[2])
                place = None
                for at in range(3, len(words) - 6):
                    if words[at] == "+" and words[at + 1] in PLACEMENTS:
                        place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                        break
                if place:
                    rows[place[1]].append((place[0], master))
                    if master.startswith("TAPCELL"):
                        taps.append(place[:2])
                if not master.startswith(FILL_MASTERS):
                    cells[name] = (master, place)

            # Regular nets, with their routing statements sorted
            else:
                statements, current, at = [], None, 2
                while at < len(words) - 1:
                    word = words[at]
                    if word == "+":
                        current = None
                        if words[at + 1] in ROUTING_STATES:
                            current = []
                            statements.append(current)
                            at += 1
                    elif current is not None:
                        if word == "NEW":
                            current = []
                            statements.append(current)
                        else:
                            current.append(word)
                    at += 1
                nets[words[1]] = "\n".join(sorted(" ".join(statement) for statement in statements))
            words = []

    if section is not None or words:
        sys.exit(f"drc_windows: {path} ends inside {section}")
    for part, found in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", "COMPONENTS" in seen), ("NETS", "NETS" in seen)):
        if not found:
            sys.exit(f"drc_windows: {path} has no {part}")
    if len(die) == 2:
        (left, bottom), (right, top) = die
        die = [(left, bottom), (right, bottom), (right, top), (left, top)]

    # Fill closes every row, so the step from a standard cell to the next
    # one in its row is its width
    steps = collections.defaultdict(set)
    for row in rows.values():
        row.sort()
        for (x, master), (next_x, _) in zip(row, row[1:]):
            steps[master].add(next_x - x)
    origins = sorted(row_origins)
    row_pitch = min((high - low for low, high in zip(origins, origins[1:])), default=None)
    print(f"drc_windows: {path}: {len(cells)} cells besides fill, {len(nets)} nets")
    return Design(path, units, die, cells, steps, row_pitch, taps, nets)


class Grid:
    """Windows of one size that tile the die's extent, in DEF units."""

    def __init__(self, origin, size, counts, margin, units):
        self.origin, self.size, self.counts, self.margin, self.units = origin, size, counts, margin, units

    def edge(self, axis, index):
        return self.origin[axis] + index * self.size[axis] / self.counts[axis]

    def span(self, axis, low, high):
        """Indices along one axis of the windows whose closed extent meets [low, high]."""
        count, size, offset = self.counts[axis], self.size[axis], low - self.origin[axis]
        first = math.floor(offset * count / size)
        if offset * count % size == 0:
            first -= 1
        last = math.floor((high - self.origin[axis]) * count / size)
        return range(max(first, 0), min(last, count - 1) + 1)

    def cells(self, left, bottom, right, top):
        return {(column, row) for column in self.span(0, left, right) for row in self.span(1, bottom, top)}

    def fits(self, edges):
        """Windows whose clip can hold wires of this reach."""
        found, units = [], self.units
        for axis, (first, last) in enumerate(((edges.right, edges.left), (edges.top, edges.bottom))):
            count, size, margin = self.counts[axis], self.size[axis], self.margin[axis]
            slack = PLACE_SLACK_UM * units
            high = math.floor((first * units + margin + slack - self.origin[axis]) * count / size)
            low = math.ceil((last * units - margin - slack - self.origin[axis]) * count / size) - 1
            found.append(range(max(low, 0), min(high, count - 1) + 1))
        return {(column, row) for column in found[0] for row in found[1]}

    def centre(self, cell):
        return tuple((self.edge(axis, cell[axis]) + self.edge(axis, cell[axis] + 1)) / 2 for axis in (0, 1))


def fit_axis(centres, reach_um, axis_name):
    """Return the pitch and the first window centre (um) along one axis, and the worst offset of a centre."""
    values = sorted(centres)
    groups = [[values[0]]]
    for value in values[1:]:
        if value - groups[-1][-1] > reach_um / 4:
            groups.append([])
        groups[-1].append(value)
    if len(groups) < 3:
        sys.exit(f"drc_windows: the full clips lie in {len(groups)} {axis_name} of windows, too few to tell the grid")
    places = [sum(group) / len(group) for group in groups]
    pitch = min(high - low for low, high in zip(places, places[1:]))
    first = places[0]

    # Least squares over the groups, twice, so that far groups take the
    # index of the refined pitch
    for _ in range(2):
        indices = [round((place - first) / pitch) for place in places]
        mean_index, mean_place = sum(indices) / len(indices), sum(places) / len(places)
        pitch = (sum((index - mean_index) * (place - mean_place) for index, place in zip(indices, places))
                 / sum((index - mean_index) ** 2 for index in indices))
        first = mean_place - pitch * mean_index
    worst = max(abs(value - first - pitch * round((value - first) / pitch)) for value in values)
    if worst > GRID_SLACK * pitch:
        sys.exit(f"drc_windows: the clips' {axis_name} are off one pitch by up to {worst:.2f} um of {pitch:.3f} um, so the grid cannot be told")
    return pitch, first, worst


def infer_grid(clips, design):
    """Fit the window grid to the full clips' wires, and check it against the die's extent."""
    reaches = {clip.reach for clip in clips if clip.reach}
    if not reaches:
        sys.exit("drc_windows: no clip holds a wire, so the grid cannot be told")
    across = max(edges.left - edges.right for edges in reaches)
    up = max(edges.bottom - edges.top for edges in reaches)
    full = [edges for edges in reaches
            if edges.left - edges.right >= (1 - GRID_SLACK) * across and edges.bottom - edges.top >= (1 - GRID_SLACK) * up]
    columns_fit = fit_axis([(edges.right + edges.left) / 2 for edges in full], across, "columns")
    rows_fit = fit_axis([(edges.top + edges.bottom) / 2 for edges in full], up, "rows")

    # Die extent in whole pitches, starting at its corner
    units = design.units
    low = [min(point[axis] for point in design.die) for axis in (0, 1)]
    high = [max(point[axis] for point in design.die) for axis in (0, 1)]
    counts, margins = [], []
    for axis, (pitch, first, _), extent_um in ((0, columns_fit, across), (1, rows_fit, up)):
        size = (high[axis] - low[axis]) / units
        count = round(size / pitch)
        if count < 1 or abs(size - count * pitch) > GRID_SLACK * pitch:
            sys.exit(f"drc_windows: the die's {size:g} um are {size / pitch:.2f} pitches of {pitch:.3f} um, so the grid cannot be told")
        phase = (first - pitch / 2 - low[axis] / units) / pitch
        if abs(phase - round(phase)) > GRID_SLACK:
            sys.exit(f"drc_windows: the windows start {phase - round(phase):+.2f} pitches off the die's corner, so the grid cannot be told")
        margin = (extent_um - size / count) / 2
        if margin < 0:
            sys.exit(f"drc_windows: the clips are {extent_um:.2f} um wide, less than their pitch")
        counts.append(count)
        margins.append(margin)
    grid = Grid(low, [high[0] - low[0], high[1] - low[1]], counts, [margin * units for margin in margins], units)
    pitches = [grid.size[axis] / counts[axis] / units for axis in (0, 1)]
    print(f"drc_windows: grid of {counts[0]} x {counts[1]} windows of {pitches[0]:.3f} x {pitches[1]:.3f} um from "
          f"({low[0] / units:g}, {low[1] / units:g}) um, fit to {len(full)} distinct full clips within "
          f"{max(columns_fit[2], rows_fit[2]):.2f} um; each clip reaches {margins[0]:.2f} x {margins[1]:.2f} um past its window")

    # Windows on the die itself
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in design.die]))
    on_die = set()
    for column in range(counts[0]):
        for row in range(counts[1]):
            box = db.Box(math.ceil(grid.edge(0, column)), math.ceil(grid.edge(1, row)),
                         math.floor(grid.edge(0, column + 1)), math.floor(grid.edge(1, row + 1)))
            if (outline & db.Region(box)).area() > 0:
                on_die.add((column, row))
    total = counts[0] * counts[1]
    print(f"drc_windows: {total} windows over the die's extent, {len(on_die)} of them on the die and {total - len(on_die)} outside its outline")
    return grid


def place(clips, grid):
    """Return each draw's windows told by the clips' wires, and the clips that wires do not tell apart."""
    placed = collections.defaultdict(set)
    loose = []
    for clip in clips:
        if clip.reach is None:
            loose.append((clip, None))
            continue
        cells = grid.fits(clip.reach)
        if not cells:
            sys.exit(f"drc_windows: the wires of {clip.draw} {clip.name} fit no window of the grid")
        if len(cells) > 1:
            loose.append((clip, cells))
            continue
        if cells & placed[clip.draw]:
            sys.exit(f"drc_windows: {clip.draw} {clip.name} falls on a window that another clip of the draw holds")
        placed[clip.draw] |= cells
    bare = sum(cells is None for _, cells in loose)
    print(f"drc_windows: {len(clips) - len(loose)} clips placed by their wires, {bare} hold no wire "
          f"(only the tap that sign-off adds), {len(loose) - bare} fit several windows")
    return placed, loose


def footprint(design_steps, row_pitch, master, place):
    """The cell's box in DEF units, its width taken from its row steps."""
    steps = design_steps.get(master, set())
    if len(steps) != 1 or row_pitch is None:
        sys.exit(f"drc_windows: the rows do not tell the size of {master} (steps {sorted(steps)[:4]})")
    width, height = min(steps), row_pitch
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def wire_cells(grid, text, cells):
    """Add the windows that a net's wires, vias and patches meet."""
    for statement in text.splitlines():
        words = statement.split()
        at, point, joined = 1, None, True
        while at < len(words):
            word = words[at]
            if word == "(":
                end = words.index(")", at)
                if point is None and "*" in words[at + 1:at + 3]:
                    sys.exit(f"drc_windows: a route starts with a repeated coordinate: {statement}")
                x = point[0] if words[at + 1] == "*" else int(words[at + 1])
                y = point[1] if words[at + 2] == "*" else int(words[at + 2])
                start = point if point is not None and joined else (x, y)
                segment(grid, start, (x, y), cells)
                point, joined, at = (x, y), True, end + 1
            elif word == "RECT":
                left, bottom, right, top = (int(value) for value in words[at + 2:at + 6])
                cells |= grid.cells(point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)
                at += 7
            elif word == "VIRTUAL":
                joined = False
                at += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            else:
                if word != "TAPER" and point is not None:
                    cells |= grid.cells(*point, *point)
                at += 1


def segment(grid, start, end, cells):
    """Add the windows that the segment passes through, column by column."""
    (x1, y1), (x2, y2) = start, end
    for column in grid.span(0, min(x1, x2), max(x1, x2)):
        if x1 == x2:
            low, high = min(y1, y2), max(y1, y2)
        else:
            left = max(grid.edge(0, column), min(x1, x2))
            right = min(grid.edge(0, column + 1), max(x1, x2))
            ends = [y1 + (y2 - y1) * (x - x1) / (x2 - x1) for x in (left, right)]
            low, high = min(ends), max(ends)
        for row in grid.span(1, low, high):
            cells.add((column, row))


def changed_windows(base, revision, grid):
    """Return the windows that hold changed cells, those that hold rerouted wires, and those whose wires were added or removed."""
    if (base.units, base.die) != (revision.units, revision.die):
        sys.exit(f"drc_windows: {base.path} and {revision.path} differ in units or die area")

    # Changed cells, at their old and new places
    steps = collections.defaultdict(set)
    for design in (base, revision):
        for master, found in design.steps.items():
            steps[master] |= found
    new = revision.cells.keys() - base.cells.keys()
    removed = base.cells.keys() - revision.cells.keys()
    kept = base.cells.keys() & revision.cells.keys()
    resized = {name for name in kept if base.cells[name][0] != revision.cells[name][0]}
    moved = {name for name in kept if base.cells[name][1] != revision.cells[name][1]}
    cell_windows = set()
    for name in new | removed | resized | moved:
        for design in (base, revision):
            master, place = design.cells.get(name, (None, None))
            if place:
                cell_windows |= grid.cells(*footprint(steps, base.row_pitch, master, place))

    # Rerouted wires, old and new, and the segments that differ
    names = base.nets.keys() | revision.nets.keys()
    rerouted = [name for name in names if base.nets.get(name, "") != revision.nets.get(name, "")]
    wire_windows, edit_windows = set(), set()
    for name in rerouted:
        old_route, new_route = base.nets.get(name, ""), revision.nets.get(name, "")
        for route in (old_route, new_route):
            wire_cells(grid, route, wire_windows)
        wire_cells(grid, "\n".join(set(old_route.splitlines()) ^ set(new_route.splitlines())), edit_windows)

    print(f"drc_windows: {len(new | removed | resized | moved)} changed cells ({len(new)} new, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved), {len(rerouted)} nets rerouted "
          f"({len(revision.nets.keys() - base.nets.keys())} new, {len(base.nets.keys() - revision.nets.keys())} removed)")
    print(f"drc_windows: {len(cell_windows)} windows hold changed cells, {len(wire_windows)} rerouted wires, "
          f"{len(cell_windows | wire_windows)} either; {len(edit_windows)} hold wire segments that were added or removed")
    return cell_windows, wire_windows, edit_windows


def unsure(loose, placed, changed, grid, taps):
    """Return, per draw, the changed windows that each clip not placed by its wires may be, leaving out those the draw reads."""
    doubtful = collections.defaultdict(list)
    if not loose:
        return doubtful
    if not taps:
        sys.exit("drc_windows: the base DEF has no TAPCELL to place the clips that hold no wire")
    nearest = {cell: min(math.dist(grid.centre(cell), tap) for tap in taps) for cell in changed}
    for clip, cells in loose:
        if cells is None:
            # The clip's tap is the one nearest its window's centre. Its box
            # and the DEF's placement corner differ by up to a tap's
            # diagonal, hence the slack of three diagonals.
            tap = (clip.tap.center().x * grid.units, clip.tap.center().y * grid.units)
            slack = 3 * math.hypot(clip.tap.width(), clip.tap.height()) * grid.units
            cells = {cell for cell in changed if math.dist(grid.centre(cell), tap) <= nearest[cell] + slack}
        cells = (cells & changed) - placed[clip.draw]
        if cells:
            doubtful[clip.draw].append(cells)
    total = sum(len(found) for found in doubtful.values())
    print(f"drc_windows: {total} of the {len(loose)} clips not placed by their wires may be changed windows")
    return doubtful


def reading(label, read, doubts, cell_windows, wire_windows, edit_windows):
    """Print how many of the changed windows a draw, or all of them, read."""
    changed = cell_windows | wire_windows
    line = (f"drc_windows: {label}: {len(read)} windows placed, {len(changed & read)} of the {len(changed)} changed windows read "
            f"({len(cell_windows & read)} with changed cells, {len(wire_windows & read)} with rerouted wires, "
            f"{len(edit_windows & read)} with added or removed segments)")
    extra = {cell for cells in doubts for cell in cells} - read
    if extra:
        line += f", and maybe {min(len(doubts), len(extra))} more through clips with no wire"
    print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of each draw's drc folder")
    parser.add_argument("--base-def", help="DEF of the layout that the draws read, before the ECO")
    parser.add_argument("--revision-def", help="DEF of the same block after the ECO")
    args = parser.parse_args()
    if bool(args.base_def) != bool(args.revision_def):
        parser.error("--base-def and --revision-def go together")
    eco = bool(args.base_def)
    for path in (args.base_def, args.revision_def) if eco else ():
        if not pathlib.Path(path).is_file():
            sys.exit(f"drc_windows: {path} does not exist")

    seen = {}
    clips = []
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        boxes, files, found = windows(folder, name if eco else None)
        seen[name] = boxes
        clips += found
        rules = markers(folder)
        print(f"drc_windows: {name}: {files} windows ({len(boxes)} distinct), {sum(rules.values())} markers in {len(rules)} rules")
        for rule, count in rules.most_common():
            print(f"  {rule:24} {count}")

    names = list(seen)
    union = set().union(*seen.values())
    print(f"drc_windows: {len(union)} distinct windows over {len(names)} draws")
    common = set.intersection(*seen.values())
    print(f"drc_windows: {len(common)} windows in every draw")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            print(f"drc_windows: {first} and {second} share {len(seen[first] & seen[second])} windows")
    if not eco:
        return

    # Grid and the ECO's windows
    base = read_def(args.base_def)
    revision = read_def(args.revision_def)
    grid = infer_grid(clips, base)
    placed, loose = place(clips, grid)
    cell_windows, wire_windows, edit_windows = changed_windows(base, revision, grid)
    changed = cell_windows | wire_windows
    doubtful = unsure(loose, placed, changed, grid, base.taps)

    # Changed windows read
    for name in names:
        reading(name, placed[name], doubtful[name], cell_windows, wire_windows, edit_windows)
    every = [cells for found in doubtful.values() for cells in found]
    reading(f"all {len(names)} draws", set().union(*placed.values()), every, cell_windows, wire_windows, edit_windows)

if __name__ == "__main__":
    main()
