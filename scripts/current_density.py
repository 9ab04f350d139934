#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# current_density.py
# Supply grid currents against the LEF's DC limits
# ------------------------------------------------------------------------------
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002


class Unreadable(Exception):
    pass


# ==============================================================================
# LEF
# ==============================================================================
def lef_tokens(path):
    with open(path) as stream:
        for line in stream:
            yield from line.split("#", 1)[0].replace(";", " ; ").split()


def lef_blocks(path):
    """Top-level blocks of a LEF file: (keyword, name, body tokens)."""
    tokens = list(lef_tokens(path))
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            yield token, name, tokens[index + 2:end]
            index = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            end = tokens.index("END", index)
            index = end + 2
        elif token == "END":
            index += 2
        else:
            index = tokens.index(";", index) + 1


def read_tech(path):
    """Routing and cut layers in order, their DC limits, and fixed vias."""
    order, kinds, limits, vias = [], {}, {}, {}
    for keyword, name, body in lef_blocks(path):
        if keyword == "LAYER" and "TYPE" in body:
            kind = body[body.index("TYPE") + 1]
            if kind in ("ROUTING", "CUT"):
                order.append(name)
                kinds[name] = kind
            if "DCCURRENTDENSITY" in body:
                at = body.index("DCCURRENTDENSITY")
                if body[at + 1] != "AVERAGE" or body[at + 3] != ";":
                    raise Unreadable(f"{path}: DCCURRENTDENSITY of {name} is not a single average value")
                limits[name] = float(body[at + 2])
        elif keyword == "VIA":
            vias[name] = fixed_via(body)
    return order, kinds, limits, vias


def fixed_via(body):
    """A via given by rectangles: layer -> rectangles in microns."""
    rects = defaultdict(list)
    layer = None
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            layer = body[index + 1]
            index += 2
        elif body[index] == "RECT":
            values = [float(value) for value in body[index + 1:index + 5]]
            rects[layer].append(tuple(values))
            index += 5
        else:
            index += 1
    return dict(rects)


def read_cells(paths):
    """Size and supply pin rectangles of each cell or macro, in its own frame."""
    cells = {}
    for path in paths:
        for keyword, name, body in lef_blocks(path):
            if keyword != "MACRO":
                continue
            if "SIZE" not in body:
                raise Unreadable(f"{path}: {name} has no SIZE")
            at = body.index("SIZE")
            size = (float(body[at + 1]), float(body[at + 3]))
            if "ORIGIN" in body and any(float(value) for value in body[body.index("ORIGIN") + 1:body.index("ORIGIN") + 3]):
                raise Unreadable(f"{path}: {name} has an ORIGIN other than 0 0")
            pins = {}
            index = 0
            while index < len(body):
                if body[index] != "PIN":
                    index += 1
                    continue
                pin = body[index + 1]
                end = index + 2
                while not (body[end] == "END" and body[end + 1] == pin):
                    end += 1
                pin_body = body[index + 2:end]
                if "USE" in pin_body and pin_body[pin_body.index("USE") + 1] in ("POWER", "GROUND"):
                    pins[pin] = fixed_via(pin_body)
                index = end + 2
            cells[name] = (size, pins)
    return cells


# ==============================================================================
# DEF
# ==============================================================================
def def_statements(path, sections):
    """Statements of the named sections, as token lists, with the units."""
    units = None
    section = None
    pending = []
    found = {name: [] for name in sections}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not pending:
                section = None
                continue
            pending.extend(words)
            if pending[-1] == ";":
                found[section].append(pending)
                pending = []
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")
    for name in sections:
        if not found[name] and name != "VIAS":
            raise Unreadable(f"{path}: no {name} section")
    return units, found


def generated_via(statement, units):
    """A via of a via rule: layer -> rectangles in microns, centred on 0 0."""
    fields = {}
    index = 2
    while index < len(statement):
        if statement[index] == "+":
            key = statement[index + 1]
            values = []
            index += 2
            while index < len(statement) and statement[index] not in ("+", ";"):
                values.append(statement[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "RECT" in fields or "POLYGON" in fields or "VIARULE" not in fields:
        raise Unreadable(f"via {statement[1]}: only via-rule vias are read")
    if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
        raise Unreadable(f"via {statement[1]}: ORIGIN, OFFSET and PATTERN are not read")
    bottom, cut, top = fields["LAYERS"]
    cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) / units for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields["ROWCOL"])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = {cut: [(-width / 2, -height / 2, width / 2, height / 2)] * (rows * columns)}
    rects[bottom] = [(-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)]
    rects[top] = [(-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)]
    return rects


def place(rect, location, orientation, size):
    """A rectangle of a cell's own frame in the die frame."""
    x1, y1, x2, y2 = rect
    width, height = size
    x, y = location
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise Unreadable(f"cell orientation {orientation} is not read")


def read_def(path, nets, cells, tech_vias):
    """Wires and vias of the supply nets, and the supply pins of placed cells."""
    units, found = def_statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    vias = dict(tech_vias)
    for statement in found["VIAS"]:
        vias[statement[1]] = generated_via(statement, units)

    placed = {}
    for statement in found["COMPONENTS"]:
        if statement[0] != "-" or statement[2] not in cells:
            continue
        text = " ".join(statement)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise Unreadable(f"{path}: {statement[1]} is not placed")
        placed[statement[1]] = (statement[2], (int(match.group(1)) / units, int(match.group(2)) / units), match.group(3))

    wires = {net: defaultdict(list) for net in nets}
    via_shapes = {net: [] for net in nets}
    seen = set()
    for statement in found["SPECIALNETS"]:
        if statement[0] != "-" or statement[1] not in nets:
            continue
        net = statement[1]
        seen.add(net)
        pins, segments = split_special_net(statement)
        for layer, width, tokens in segments:
            read_segment(net, layer, width / units, tokens, units, vias, wires, via_shapes)
        for instance, pin in pins:
            for name, (master, location, orientation) in placed.items():
                if instance not in ("*", name):
                    continue
                size, supply = cells[master]
                for layer, rects in supply.get(pin, {}).items():
                    for rect in rects:
                        wires[net][layer].append((place(rect, location, orientation, size), False))
    missing = set(nets) - seen
    if missing:
        raise Unreadable(f"{path}: no special net {', '.join(sorted(missing))}")
    return vias, wires, via_shapes


def split_special_net(statement):
    """The (instance, pin) connections and the routed segments of one net."""
    index = 2
    pins = []
    while statement[index] == "(":
        pins.append((statement[index + 1], statement[index + 2]))
        index += 4
    segments = []
    current = None
    while index < len(statement):
        token = statement[index]
        if token == ";":
            break
        if token == "+" and statement[index + 1] in ("ROUTED", "FIXED", "COVER"):
            current = [statement[index + 2], float(statement[index + 3]), []]
            segments.append(current)
            index += 4
        elif token == "NEW" and current is not None:
            current = [statement[index + 1], float(statement[index + 2]), []]
            segments.append(current)
            index += 3
        elif token == "+" and current is None and statement[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
            index += 3
        elif current is not None:
            current[2].append(token)
            index += 1
        else:
            raise Unreadable(f"special net {statement[1]}: cannot read '{token} {statement[index + 1]}'")
    return pins, segments


def read_segment(net, layer, width, tokens, units, vias, wires, via_shapes):
    """One routed path: its wires as rectangles and its vias by name and place.

    OpenROAD writes special wires flush, so a path ends at the box's edge.
    """
    index = 0
    while index < len(tokens) and tokens[index] == "+":
        if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        else:
            raise Unreadable(f"{net} on {layer}: cannot read '+ {tokens[index + 1]}'")
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                raise Unreadable(f"{net} on {layer}: cannot read point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            if previous is not None and (x, y) != previous:
                x1, x2 = sorted((previous[0], x))
                y1, y2 = sorted((previous[1], y))
                if x1 != x2 and y1 != y2:
                    raise Unreadable(f"{net} on {layer}: diagonal wire at {x} {y}")
                half = width / 2
                rect = (x1 - half, y1, x2 + half, y2) if x1 == x2 else (x1, y1 - half, x2, y2 + half)
                wires[net][layer].append((rect, True))
            previous = (x, y)
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token == "DO":
            raise Unreadable(f"{net} on {layer}: via arrays with DO are not read")
        else:
            if token not in vias:
                raise Unreadable(f"{net}: unknown via {token}")
            if previous is None:
                raise Unreadable(f"{net}: via {token} without a point")
            via_shapes[net].append((token, previous))
            index += 1


# ==============================================================================
# Shapes by location
# ==============================================================================
class Index:
    """Rectangles of one layer in square buckets."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, rect, item):
        number = len(self.items)
        self.items.append((rect, item))
        x1, y1, x2, y2 = rect
        for column in range(int(math.floor(x1 / BUCKET_UM)), int(math.floor(x2 / BUCKET_UM)) + 1):
            for row in range(int(math.floor(y1 / BUCKET_UM)), int(math.floor(y2 / BUCKET_UM)) + 1):
                self.buckets[column, row].append(number)

    def within(self, rect):
        x1, y1, x2, y2 = rect
        for column in range(int(math.floor(x1 / BUCKET_UM)), int(math.floor(x2 / BUCKET_UM)) + 1):
            for row in range(int(math.floor(y1 / BUCKET_UM)), int(math.floor(y2 / BUCKET_UM)) + 1):
                for number in self.buckets.get((column, row), ()):
                    (x, y, _, _), item = self.items[number]
                    if x1 - TOLERANCE_UM <= x <= x2 + TOLERANCE_UM and y1 - TOLERANCE_UM <= y <= y2 + TOLERANCE_UM:
                        yield item

    def at(self, x, y):
        for number in self.buckets.get((int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), ()):
            rect, item = self.items[number]
            if (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
                    and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM):
                yield rect, item


def cross_section(rect, start, end):
    """Width of a rectangle across a segment's main direction."""
    if abs(end[0] - start[0]) >= abs(end[1] - start[1]):
        return rect[3] - rect[1]
    return rect[2] - rect[0]


# ==============================================================================
# Currents
# ==============================================================================
def read_currents(path, order):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise Unreadable(f"{path}: header is {header}, expected {CSV_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in order or row[3] not in order:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}, line {number}: cannot read {','.join(row)}")
            rows.append((row[0], (values[0], values[1]), row[3], (values[2], values[3]), values[4]))
    if not rows:
        raise Unreadable(f"{path}: no segment")
    return rows


def segment_width(net, layer, point0, point1, wire_index):
    """Width of the metal that carries a segment, and whether it is the grid's.

    The solver meshes the merged metal of a layer, so a segment can run from
    a rail into a cell's pin while it carries the rail's current. A segment
    that touches a grid wire therefore gets that wire's width, and only one
    that lies wholly on pins gets the width of a pin shape.
    """
    holding = []
    for point in (point0, point1):
        holding.append(list(wire_index[layer].at(*point)))
        if not holding[-1]:
            raise Unreadable(f"{net}: no {layer} shape at {point[0]:.4f} {point[1]:.4f}")

    def spans(rect):
        return (rect[0] - TOLERANCE_UM <= point1[0] <= rect[2] + TOLERANCE_UM
                and rect[1] - TOLERANCE_UM <= point1[1] <= rect[3] + TOLERANCE_UM)

    grid_both = [cross_section(rect, point0, point1) for rect, grid in holding[0] if grid and spans(rect)]
    if grid_both:
        return max(grid_both), True
    grid_either = [cross_section(rect, point0, point1) for shapes in holding for rect, grid in shapes if grid]
    if grid_either:
        return max(grid_either), True
    pin_both = [cross_section(rect, point0, point1) for rect, _ in holding[0] if spans(rect)]
    if pin_both:
        return max(pin_both), False
    return min(max(cross_section(rect, point0, point1) for rect, _ in shapes) for shapes in holding), False


def judge_net(net, rows, order, kinds, wires, via_shapes, vias):
    """The worst segment of each metal, on the grid and on pins, and the worst via of each cut layer."""
    wire_index = defaultdict(Index)
    for layer, shapes in wires[net].items():
        for rect, grid in shapes:
            wire_index[layer].add(rect, grid)

    # The solver joins a via to the nearest node of each metal, which can lie
    # a few microns from the via on the same strap or pin. A via is therefore
    # found by its centre, on a shape that holds the node on each side.
    metal_index = defaultdict(Index)
    centre_index = defaultdict(Index)
    for number, (name, (x, y)) in enumerate(via_shapes[net]):
        rects = vias[name]
        metals = [layer for layer in rects if kinds.get(layer) == "ROUTING"]
        cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
        if len(cuts) != 1 or len(metals) != 2:
            raise Unreadable(f"via {name}: expected one cut layer between two metals")
        for metal in metals:
            for rect in rects[metal]:
                metal_index[metal].add((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), None)
        centre_index[cuts[0]].add((x, y, x, y), number)

    def shapes_at(layer, point):
        return [rect for rect, _ in wire_index[layer].at(*point)] + [rect for rect, _ in metal_index[layer].at(*point)]

    worst = {}
    via_current = defaultdict(float)
    for layer0, point0, layer1, point1, current in rows:
        if layer0 == layer1:
            width, grid = segment_width(net, layer0, point0, point1, wire_index)
            density = 1e3 * current / width
            key = (layer0, grid)
            if key not in worst or density > worst[key][0]:
                worst[key] = (density, 1e3 * current, width, point0)
            continue

        lower, upper = sorted((layer0, layer1), key=order.index)
        if order.index(upper) - order.index(lower) != 2 or kinds[order[order.index(lower) + 1]] != "CUT":
            raise Unreadable(f"{net}: a via from {lower} to {upper} skips a layer")
        cut = order[order.index(lower) + 1]
        low_point, high_point = (point0, point1) if layer0 == lower else (point1, point0)
        found = set()
        for low in shapes_at(lower, low_point):
            for high in shapes_at(upper, high_point):
                overlap = (max(low[0], high[0]), max(low[1], high[1]), min(low[2], high[2]), min(low[3], high[3]))
                if overlap[0] <= overlap[2] and overlap[1] <= overlap[3]:
                    found.update(number for number in centre_index[cut].within(overlap))
        if not found:
            raise Unreadable(f"{net}: no {cut} between {lower} at {low_point[0]:.4f} {low_point[1]:.4f} "
                             f"and {upper} at {high_point[0]:.4f} {high_point[1]:.4f}")
        centre = ((low_point[0] + high_point[0]) / 2, (low_point[1] + high_point[1]) / 2)
        number = min(found, key=lambda number: math.dist(centre, via_shapes[net][number][1]))
        via_current[number] += current

    for number, current in via_current.items():
        name, location = via_shapes[net][number]
        rects = vias[name]
        cut = next(layer for layer in rects if kinds.get(layer) == "CUT")
        cuts = len(rects[cut])
        density = 1e3 * current / cuts
        if (cut, True) not in worst or density > worst[cut, True][0]:
            worst[cut, True] = (density, 1e3 * current, cuts, location)
    return worst


# ==============================================================================
# Main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Supply grid currents against the LEF's DC limits.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="factor on every limit, at most 1, to tighten them")
    arguments = parser.parse_args()

    lines = []
    passed = 0
    failed = 0
    try:
        if not 0 < arguments.limit_scale <= 1.0:
            raise Unreadable(f"--limit-scale {arguments.limit_scale} would loosen the LEF's limits")
        currents = {}
        for entry in arguments.current:
            net, _, path = entry.partition("=")
            if not net or not path:
                raise Unreadable(f"--current {entry}: expected NET=CSV")
            currents[net] = path
        for path in currents.values():
            open(path).close()
        order, kinds, limits, tech_vias = read_tech(arguments.tech_lef)
        cells = read_cells(arguments.cell_lef)
        vias, wires, via_shapes = read_def(arguments.def_file, list(currents), cells, tech_vias)

        lines.append("DC current density of the supply grid")
        lines.append(f"def      {arguments.def_file}")
        for net, path in currents.items():
            lines.append(f"current  {net} {path}")
        lines.append("")
        header = (f"{'net':<5} {'layer':<10} {'kind':<5} {'current_mA':>11} {'width_or_cuts':>14} "
                  f"{'density':>10} {'limit':>8} {'ratio':>7}  {'x_um':>9} {'y_um':>9}  result")
        lines.append(header)
        pins = []
        for net, path in currents.items():
            rows = read_currents(path, order)
            worst = judge_net(net, rows, order, kinds, wires, via_shapes, vias)
            for (layer, grid), (density, current, size, point) in sorted(
                    worst.items(), key=lambda item: order.index(item[0][0])):
                if layer not in limits:
                    raise Unreadable(f"{layer} carries {net} current but has no DCCURRENTDENSITY")
                limit = limits[layer] * arguments.limit_scale
                ratio = density / limit
                kind = "via" if kinds[layer] == "CUT" else "wire"
                size_text = f"{size} cuts" if kind == "via" else f"{size:.3f} um"
                line = (f"{net:<5} {layer:<10} {kind:<5} {current:>11.4f} {size_text:>14} "
                        f"{density:>10.4f} {limit:>8.3f} {ratio:>7.3f}  {point[0]:>9.2f} {point[1]:>9.2f}")
                if not grid:
                    pins.append(f"{line}  not judged")
                    continue
                ok = ratio <= 1.0
                passed += ok
                failed += not ok
                lines.append(f"{line}  {'pass' if ok else 'FAIL'}")
            lines.append(f"{net:<5} {len(rows)} segments read")
        lines.append("")
        lines.append("Segments that lie wholly on the supply pins of cells and macros are the cells'")
        lines.append("own metal, not the grid's, and are listed without a judgement.")
        lines.append("")
        lines.append(header)
        lines.extend(pins)
        lines.append("")
        lines.append("Density is mA per um of width on metal and mA per cut on vias, the units of the")
        lines.append("kit's DCCURRENTDENSITY figures. A via's current is the sum over its cuts' segments.")
        if arguments.limit_scale != 1.0:
            lines.append(f"Every limit is scaled by {arguments.limit_scale}.")
    except (Unreadable, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        lines.append(f"FAIL  cannot judge the grid: {error}")
        failed += 1

    lines.append("")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.report, "w") as stream:
        stream.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
