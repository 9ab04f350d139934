#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_compare.py
# Hand-off timing models against the routed block
# ------------------------------------------------------------------------------
import argparse
import bisect
import csv
import re
import sys

CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0},
    "fast": {"voltage": 1.32, "temperature": -40.0},
}
TIMING_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"unreadable Liberty text near: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punct, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punct:
            yield (punct, punct)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        if name not in self.attributes:
            raise Unreadable(f"{self.kind}({', '.join(self.args)}) has no {name}")
        return self.attributes[name]


def parse_liberty(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise Unreadable(f"{path}: ends early")
        kind, value = stream_tokens[position]
        if expected and kind != expected:
            raise Unreadable(f"{path}: expected {expected!r}, found {value!r}")
        position += 1
        return value

    def statement(parent):
        nonlocal position
        name = take("word")
        kind = stream_tokens[position][0]
        if kind == ":":
            take(":")
            words = []
            while stream_tokens[position][0] != ";":
                words.append(take())
            take(";")
            parent.attributes[name] = " ".join(words)
            return
        take("(")
        args = []
        while stream_tokens[position][0] != ")":
            value = take()
            if value != ",":
                args.append(value)
        take(")")
        if position < len(stream_tokens) and stream_tokens[position][0] == "{":
            take("{")
            group = Group(name, args)
            while stream_tokens[position][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if position < len(stream_tokens) and stream_tokens[position][0] == ";":
                take(";")
            parent.complex[name] = args

    root = Group("root", [])
    while position < len(stream_tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) != len(values) or len(axis) < 2:
        raise Unreadable("table and index differ in length")
    if not axis[0] <= point <= axis[-1]:
        raise Unreadable(f"load {point} pF lies outside the table's index {axis[0]} to {axis[-1]}")
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    share = (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def model_arcs(path, corner, design, load):
    library = parse_liberty(path)
    name = library.args[0] if library.args else ""
    if name != f"{design}_{corner}":
        raise Unreadable(f"{path}: library {name}, not {design}_{corner}")
    if library.attribute("time_unit") != "1ns":
        raise Unreadable(f"{path}: time unit {library.attribute('time_unit')}")
    if library.complex.get("capacitive_load_unit") != ["1", "pF"]:
        raise Unreadable(f"{path}: capacitive load unit {library.complex.get('capacitive_load_unit')}")
    for key, value in (("nom_voltage", "voltage"), ("nom_temperature", "temperature")):
        if abs(float(library.attribute(key)) - CORNERS[corner][value]) > 1e-6:
            raise Unreadable(f"{path}: {key} {library.attribute(key)} is not the {corner} corner's")

    templates = {}
    for template in library.children("lu_table_template"):
        if template.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template.attributes:
            raise Unreadable(f"{path}: template {template.args[0]} is not indexed by output load alone")
        templates[template.args[0]] = numbers(template.complex["index_1"][0])

    cells = [cell for cell in library.children("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {design}")
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            timing_type = timing.attribute("timing_type")
            if timing_type in CLOCK_TREE_TYPES:
                continue
            if timing_type not in TIMING_KINDS:
                raise Unreadable(f"{path}: pin {pin.args[0]} has an arc of type {timing_type}")
            kind = TIMING_KINDS[timing_type]
            clock = timing.attribute("related_pin")
            tables = {"constraint": ("rise_constraint", "fall_constraint"), "delay": ("cell_rise", "cell_fall")}
            for edge, table_name in zip(("rise", "fall"), tables["delay" if kind == "output" else "constraint"]):
                tables_found = timing.children(table_name)
                if not tables_found:
                    continue
                table = tables_found[0]
                values = numbers(table.complex["values"][0])
                if kind == "output":
                    template = table.args[0] if table.args else ""
                    if template not in templates:
                        raise Unreadable(f"{path}: {pin.args[0]} {table_name} uses an unknown template {template}")
                    axis = numbers(table.complex["index_1"][0]) if "index_1" in table.complex else templates[template]
                    # The index is the whole net, so the pin's own
                    # capacitance (its wire inside the block) adds to the load.
                    value = interpolate(axis, values, load + float(pin.attribute("capacitance")))
                else:
                    if table.args != ["scalar"] or len(values) != 1:
                        raise Unreadable(f"{path}: {pin.args[0]} {table_name} is not a scalar")
                    value = values[0]
                key = (kind, pin.args[0], clock, edge)
                if key in arcs:
                    raise Unreadable(f"{path}: {' '.join(key)} appears twice")
                arcs[key] = value
    if not arcs:
        raise Unreadable(f"{path}: no timing arc")
    return arcs


# ==============================================================================
# Routed figures
# ==============================================================================
def routed_figures(path):
    figures = {}
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    columns = {"kind", "port", "clock", "edge", "nominal_ns", "derated_ns", "estimate", "endpoint"}
    if not rows or not columns <= set(rows[0]):
        raise Unreadable(f"{path}: no rows or missing columns")
    for row in rows:
        key = (row["kind"], row["port"], row["clock"], row["edge"])
        figures[key] = (float(row["nominal_ns"]), float(row["derated_ns"]), row["estimate"] == "1", row["endpoint"])
    return figures


def reference_offsets(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"clock", "pin", "offset_ns"} <= set(rows[0]):
        raise Unreadable(f"{path}: no rows or missing columns")
    return [(row["clock"], row["pin"], float(row["offset_ns"])) for row in rows]


def output_load(sdc):
    with open(sdc) as stream:
        found = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", stream.read(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{sdc}: {len(found)} set_load commands on all outputs")
    return float(found[0])


# ==============================================================================
# Comparison
# ==============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True, help="directory of the routed figures")
    parser.add_argument("--design", default="atvd")
    parser.add_argument("--tolerance-ns", type=float, default=0.010)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = 0
    passed = 0

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        load = output_load(f"{arguments.views}/{arguments.design}_func.sdc")
        results = {}
        for corner in ("slow", "fast"):
            arcs = model_arcs(f"{arguments.views}/{arguments.design}_{corner}.lib", corner, arguments.design, load)
            figures = routed_figures(f"{arguments.timing}/views_timing_{corner}.tsv")
            references = reference_offsets(f"{arguments.timing}/views_timing_{corner}_reference.tsv")
            results[corner] = (arcs, figures, references)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        say(f"FAIL  unreadable: {error}")
        write(arguments.report, lines)
        return 1

    say(f"Timing models against the routed block, without its derates; outputs at {load * 1000:.0f} fF")
    say(f"tolerance {arguments.tolerance_ns:.3f} ns")
    say()
    say(f"{'corner':6} {'kind':6} {'arcs':>5} {'worst model - routed':>21} {'at':<30} {'derated - model':>16} {'estimates':>9}  result")
    details = []
    for corner, (arcs, figures, _) in results.items():
        unmatched_model = sorted(set(arcs) - set(figures))
        unmatched_routed = sorted(set(figures) - set(arcs))
        for kind in ("setup", "hold", "output"):
            keys = sorted(key for key in arcs if key[0] == kind and key in figures)
            if not keys:
                say(f"{corner:6} {kind:6} {0:5d} {'-':>21} {'-':<30} {'-':>16} {'-':>9}  FAIL")
                failed += 1
                continue
            differences = {key: arcs[key] - figures[key][0] for key in keys}
            worst = max(keys, key=lambda key: abs(differences[key]))
            derating = max(keys, key=lambda key: abs(figures[key][1] - arcs[key]))
            estimates = sum(1 for key in keys if figures[key][2])
            over = [key for key in keys if abs(differences[key]) > arguments.tolerance_ns]
            ok = not over
            passed += ok
            failed += not ok
            at = f"{worst[1]} {worst[3]}"
            say(f"{corner:6} {kind:6} {len(keys):5d} {differences[worst]:+21.4f} {at:<30} "
                f"{figures[derating][1] - arcs[derating]:+16.4f} {estimates:9d}  {'pass' if ok else 'FAIL'}")
            for key in over[:10]:
                details.append(f"  {corner} {' '.join(key)}: model {arcs[key]:.4f}, routed {figures[key][0]:.4f} ns "
                               f"at {figures[key][3]}")
        if unmatched_model or unmatched_routed:
            failed += 1
            details.append(f"  {corner}: {len(unmatched_model)} model arcs without a routed figure "
                           f"{[' '.join(key) for key in unmatched_model[:4]]}, {len(unmatched_routed)} routed "
                           f"figures without an arc {[' '.join(key) for key in unmatched_routed[:4]]}")
        else:
            passed += 1
            details.append(f"  {corner}: every model arc has a routed figure and every routed figure an arc "
                           f"({len(arcs)})")
    say()
    for line in details:
        say(line)

    # The hand-off SDC's reference pins against the mean clock arrival that
    # the flow's constraints find at each corner.
    say()
    say(f"{'corner':6} {'clock':8} {'offset (ns)':>11}  reference pin")
    for corner, (_, _, references) in results.items():
        for clock, pin, offset in references:
            ok = abs(offset) <= arguments.tolerance_ns
            passed += ok
            failed += not ok
            say(f"{corner:6} {clock:8} {offset:+11.4f}  {pin}{'' if ok else '  FAIL'}")
    say()
    say("Estimates rest on the SRAMs' fast views, characterised at -55 C against the cells' -40 C.")
    say(f"{passed} passed, {failed} failed")
    write(arguments.report, lines)
    return 1 if failed or not passed else 0


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
