#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'/\*.*?\*/|\\\n|\s+|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
DELAYS = ("cell_rise", "cell_fall")
TRANSITIONS = ("rise_transition", "fall_transition")
OUTPUT_ARC_ATTRIBUTES = {"related_pin", "timing_type", "sdf_cond", "timing_sense"}
INPUT_TIMING_TYPES = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period", "min_clock_tree_path",
                      "max_clock_tree_path"}


def fail(message):
    sys.exit(f"derate_model: {message}")


class Group:
    def __init__(self, name, args, line, start):
        self.name = name
        self.args = args
        self.line = line
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = []  # (name, args, line)
        self.groups = []

    def only(self, name):
        found = [group for group in self.groups if group.name == name]
        if len(found) != 1:
            fail(f"line {self.line}: {len(found)} {name} groups in {self.name}, where one is expected")
        return found[0]


# PARSER
def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"line {line}: unreadable text '{text[position:position + 20]}'")
        value = match.group()
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, match.start(), match.end(), line
        line += value.count("\n")
        position = match.end()


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail(f"the file ends inside a statement{f', where {expected} is expected' if expected else ''}")
        token = stream[index]
        if expected is not None and token[0] != expected:
            fail(f"line {token[3]}: '{token[0]}' where '{expected}' is expected")
        index += 1
        return token

    def arguments():
        values = []
        while True:
            value, _, _, line = take()
            if value == ")":
                return values
            if value == ",":
                continue
            if value in "(){}:;":
                fail(f"line {line}: '{value}' in an argument list")
            values.append(unquote(value))

    def statements(group):
        while True:
            if index >= len(stream):
                if group.name is not None:
                    fail(f"line {group.line}: {group.name} group is never closed")
                return
            name, start, end, line = stream[index]
            if name == "}":
                if group.name is None:
                    fail(f"line {line}: '}}' with no open group")
                take()
                group.end = end
                return
            take()
            if name in "(){}:;,":
                fail(f"line {line}: '{name}' where a statement is expected")
            value = take()[0]
            if value == ":":
                parts = []
                while index < len(stream) and stream[index][0] != ";":
                    part = take()[0]
                    if part in "(){}:,":
                        fail(f"line {line}: '{part}' in the value of {name}")
                    parts.append(unquote(part))
                take(";")
                if len(parts) != 1:
                    fail(f"line {line}: {name} has {len(parts)} values")
                group.attributes[name] = parts[0]
            elif value == "(":
                values = arguments()
                following = take()
                if following[0] == "{":
                    child = Group(name, values, line, start)
                    group.groups.append(child)
                    statements(child)
                elif following[0] == ";":
                    group.complex.append((name, values, line))
                else:
                    fail(f"line {following[3]}: '{following[0]}' after {name}(...)")
            else:
                fail(f"line {line}: '{value}' after {name}")

    top = Group(None, [], 1, 0)
    statements(top)
    return top.only("library")


def numbers(strings, line, what):
    try:
        return [[float(value) for value in string.split(",")] for string in strings]
    except ValueError:
        fail(f"line {line}: a value of {what} is not a number")


# TEMPLATES
class Template:
    def __init__(self, name, variables, indices):
        self.name = name
        self.variables = variables  # names in order
        self.indices = indices  # one list of strings for each variable

    def key(self):
        return self.variables, tuple(tuple(index) for index in self.indices)

    def axes(self):
        return [[float(value) for value in index] for index in self.indices]


def templates(library):
    found = {}
    for group in library.groups:
        if group.name != "lu_table_template":
            continue
        name = group.args[0]
        variables = tuple(group.attributes.get(f"variable_{number}") for number in (1, 2))
        variables = tuple(variable for variable in variables if variable is not None)
        indices = {}
        for entry, values, line in group.complex:
            if not re.fullmatch(r"index_[12]", entry) or len(values) != 1:
                fail(f"line {line}: {entry} of template {name} is not read")
            indices[int(entry[-1])] = values[0].split(",")
        if sorted(indices) != list(range(1, len(variables) + 1)):
            fail(f"line {group.line}: template {name} has {len(variables)} variables and {len(indices)} indices")
        template = Template(name, variables, [indices[number] for number in sorted(indices)])
        numbers([",".join(index) for index in template.indices], group.line, f"template {name}")
        found[name] = template
    return found


def table(arc, name, known):
    found = [group for group in arc.groups if group.name == name]
    if len(found) != 1:
        fail(f"line {arc.line}: {len(found)} {name} tables in one arc")
    group = found[0]
    if len(group.args) != 1 or group.args[0] not in known:
        fail(f"line {group.line}: {name} has no known template")
    template = known[group.args[0]]
    if len(group.complex) != 1 or group.complex[0][0] != "values" or group.groups or group.attributes:
        fail(f"line {group.line}: {name} holds other statements than one values()")
    rows = numbers(group.complex[0][1], group.line, name)
    shape = [len(index) for index in template.indices]
    expected = [shape[1]] * shape[0] if len(shape) == 2 else [shape[0]]
    if [len(row) for row in rows] != expected:
        fail(f"line {group.line}: {name} values do not fit template {template.name}")
    return group, template, rows


# INTERPOLATION
# Linear along each axis, as the timer reads a table, and extrapolated from the end segments.
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    segment = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[segment], axis[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def evaluate(template, rows, point):
    axes = template.axes()
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], point[0])
    column = [interpolate(axes[1], row, point[1]) for row in rows]
    return interpolate(axes[0], column, point[0])


def common_grid(first, second):
    indices = []
    for one, other in zip(first.indices, second.indices):
        by_value = {float(value): value for value in one + other}
        indices.append([by_value[value] for value in sorted(by_value)])
    return indices


def write_number(value, rounding):
    value = rounding(value * 100 - 1e-6 if rounding is math.ceil else value * 100 + 1e-6) / 100
    return f"{value:.2f}".rstrip("0").rstrip(".")


def table_text(text, group, template, rows, rounding):
    indent = text[text.rfind("\n", 0, group.start) + 1:group.start]
    lines = [",".join(write_number(value, rounding) for value in row) for row in rows]
    body = ",\\\n ".join(f'"{line}"' for line in lines)
    return f"{group.name}({template}) {{\n values({body});\n{indent}}}"


# PINS
def pins(cell):
    for group in cell.groups:
        if group.name == "pin":
            yield group, group.attributes.get("direction")
        elif group.name == "bus":
            for pin in group.groups:
                if pin.name == "pin":
                    yield pin, pin.attributes.get("direction", group.attributes.get("direction"))


def clock_latency(cell, known):
    latency = {}
    for pin, _ in pins(cell):
        for arc in pin.groups:
            if arc.name == "timing" and arc.attributes.get("timing_type") == "max_clock_tree_path":
                values = [value for name in DELAYS for row in table(arc, name, known)[2] for value in row]
                latency[pin.args[0]] = max(values)
    return latency


def tree_path_arcs(cell):
    found = {}
    for pin, _ in pins(cell):
        for arc in pin.groups:
            kind = arc.attributes.get("timing_type")
            if arc.name != "timing" or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if (pin.args[0], kind) in found:
                fail(f"line {arc.line}: clock pin {pin.args[0]} has a second {kind} arc")
            found[(pin.args[0], kind)] = arc
    for clock in {clock for clock, _ in found}:
        if len([kind for pin, kind in found if pin == clock]) != 2:
            fail(f"clock pin {clock} has a min or a max clock tree path arc without the other")
    return found


def output_arcs(cell):
    pairs = {}
    silent = []
    for pin, direction in pins(cell):
        arcs = [group for group in pin.groups if group.name == "timing"]
        if direction == "input":
            for arc in arcs:
                if arc.attributes.get("timing_type") not in INPUT_TIMING_TYPES:
                    fail(f"line {arc.line}: input {pin.args[0]} has a {arc.attributes.get('timing_type')} arc")
            continue
        if direction != "output":
            fail(f"line {pin.line}: pin {pin.args[0]} has direction {direction}")
        if not arcs:
            silent.append(pin.args[0])
            continue
        by_clock = defaultdict(list)
        for arc in arcs:
            if arc.attributes.get("timing_type") != "rising_edge":
                fail(f"line {arc.line}: output {pin.args[0]} has a {arc.attributes.get('timing_type')} arc")
            unknown = set(arc.attributes) - OUTPUT_ARC_ATTRIBUTES
            if unknown or arc.complex:
                fail(f"line {arc.line}: arc of {pin.args[0]} has {', '.join(sorted(unknown)) or 'a complex attribute'}")
            if "related_pin" not in arc.attributes:
                fail(f"line {arc.line}: arc of {pin.args[0]} has no related_pin")
            by_clock[arc.attributes["related_pin"]].append(arc)
        for clock, group in by_clock.items():
            marked = [arc for arc in group if "sdf_cond" in arc.attributes]
            if len(group) != 2 or len(marked) != 1:
                fail(f"line {group[0].line}: output {pin.args[0]} has {len(group)} arcs from {clock}, "
                     f"{len(marked)} with sdf_cond, where an early and a late one are expected")
            pairs[(pin.args[0], clock)] = (marked[0], next(arc for arc in group if arc is not marked[0]))
    return pairs, silent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late", type=float, required=True, help="late cell derate of the corner role")
    parser.add_argument("--early", type=float, required=True, help="early cell derate of the corner role")
    parser.add_argument("--clock-late", type=float, required=True, help="late derate of clock cells")
    parser.add_argument("--comment", required=True, help="library comment to write")
    parser.add_argument("--leakage-pw", type=float, help="cell leakage of the block, in the library's pW")
    parser.add_argument("model", help="timing model as written by the timer")
    parser.add_argument("out")
    args = parser.parse_args()
    if not (0 < args.early <= 1 <= args.late <= args.clock_late):
        fail(f"derates early {args.early}, late {args.late}, clock late {args.clock_late} are out of order")
    if '"' in args.comment or "\\" in args.comment:
        fail("the comment holds a quote or a backslash")

    with open(args.model) as model:
        text = model.read()
    library = parse(text)
    known = templates(library)
    cell = library.only("cell")
    pairs, silent = output_arcs(cell)
    if not pairs:
        fail(f"{args.model} has no clock-to-output arc")

    # The fast role's extra late derate acts on the launch clock alone. The clock's longest tree path bounds that
    # part of every late arc, so that latency times the difference is added.
    latency = clock_latency(cell, known)
    extra = {}
    for clock in {clock for _, clock in pairs}:
        if args.clock_late > args.late and clock not in latency:
            fail(f"clock {clock} has no max_clock_tree_path arc to bound its latency")
        extra[clock] = latency.get(clock, 0.0) * (args.clock_late - args.late)

    # EARLY AND LATE TABLES
    # The two tables of a pair are read on the union of their index points, the smaller value of each point taken as
    # early and the larger as late. The early arc stays the one with the sdf_cond, as the writer marks it.
    by_key = {template.key(): template.name for template in known.values()}
    added = []
    edits = []
    regridded = 0
    swapped = 0
    for (pin, clock), (early_arc, late_arc) in sorted(pairs.items()):
        for name in DELAYS + TRANSITIONS:
            early_group, early_template, early_rows = table(early_arc, name, known)
            late_group, late_template, late_rows = table(late_arc, name, known)
            if early_template.variables != late_template.variables:
                fail(f"line {early_group.line}: {name} tables of {pin} have other variables")
            if early_template.key() == late_template.key():
                template = early_template.name
                grid = early_template
            else:
                regridded += 1
                grid = Template(None, early_template.variables, common_grid(early_template, late_template))
                if grid.key() not in by_key:
                    by_key[grid.key()] = f"derated_template_{len(added) + 1}"
                    if by_key[grid.key()] in known:
                        fail(f"template {by_key[grid.key()]} is already in the model")
                    added.append(grid)
                template = by_key[grid.key()]
                grid.name = template
            axes = grid.axes()
            points = [[(x,) for x in axes[0]]] if len(axes) == 1 else [[(x, y) for y in axes[1]] for x in axes[0]]
            low = []
            high = []
            for row in points:
                early = [evaluate(early_template, early_rows, point) for point in row]
                late = [evaluate(late_template, late_rows, point) for point in row]
                swapped += sum(a > b + 0.005 for a, b in zip(early, late))
                if name in DELAYS:
                    low.append([min(a, b) * args.early for a, b in zip(early, late)])
                    high.append([max(a, b) * args.late + extra[clock] for a, b in zip(early, late)])
                else:
                    low.append([min(a, b) for a, b in zip(early, late)])
                    high.append([max(a, b) for a, b in zip(early, late)])
            edits.append((early_group.start, early_group.end, table_text(text, early_group, template, low, math.floor)))
            edits.append((late_group.start, late_group.end, table_text(text, late_group, template, high, math.ceil)))

    # CLOCK TREE LATENCY
    # The timer writes the clock pins' tree-path latencies without derates too. The min takes the early derate and the
    # max the clock cells' late one, which the flat timing puts on the tree's cells, while its wires get less.
    tree_paths = tree_path_arcs(cell)
    for (pin, kind), arc in sorted(tree_paths.items()):
        factor, rounding = (args.early, math.floor) if kind == "min_clock_tree_path" else (args.clock_late, math.ceil)
        for name in DELAYS:
            group, template, rows = table(arc, name, known)
            scaled = [[value * factor for value in row] for row in rows]
            edits.append((group.start, group.end, table_text(text, group, template.name, scaled, rounding)))

    # NEW TEMPLATES
    last = [group for group in library.groups if group.name == "lu_table_template"][-1]
    lines = []
    for template in added:
        lines.append(f"\n  lu_table_template({template.name}) {{")
        for number, variable in enumerate(template.variables, 1):
            lines.append(f"\n    variable_{number} : {variable};")
        for number, index in enumerate(template.indices, 1):
            lines.append(f"\n    index_{number}(\"{','.join(index)}\");")
        lines.append("\n  }")
    edits.append((last.end, last.end, "".join(lines)))

    # LIBRARY COMMENT
    comments = list(re.finditer(r'^(\s*comment\s*:\s*)"([^"]*)"\s*;', text, re.M))
    if len(comments) != 1 or comments[0].group(2) != "" or "comment" not in library.attributes:
        fail(f"{args.model} has no empty library comment to fill")
    note = f"Clock-to-output arcs carry the role's cell derates, late {args.late:.4g} and early {args.early:.4g}."
    if args.clock_late > args.late:
        note += (f" Their late values also hold the clock tree's late derate of {args.clock_late:.4g} over its longest "
                 f"path, " + " and ".join(f"{extra[clock]:.2f} ps from {clock}" for clock in sorted(extra)) + ".")
    if tree_paths:
        note += (f" The clock pins' min tree-path latency carries the early derate and the max one the clock tree's late "
                 f"derate of {args.clock_late:.4g}.")
    edits.append((comments[0].start(2) - 1, comments[0].end(2) + 1, f'"{args.comment} {note}"'))

    # CELL LEAKAGE
    if args.leakage_pw is not None:
        if '"1pW"' not in text.replace(" ", "") and ":1pW;" not in text.replace(" ", ""):
            fail(f"{args.model} does not state its leakage in pW")
        if "cell_leakage_power" in cell.attributes:
            fail(f"{args.model} already gives a cell leakage")
        opening = re.search(r'^\s*cell\s*\(\s*"?\w+"?\s*\)\s*\{[^\n]*\n', text[cell.start:], re.M)
        if not opening or opening.start() != 0:
            fail(f"{args.model}: the cell group does not open on a line of its own")
        position = cell.start + opening.end()
        edits.append((position, position, f"    cell_leakage_power : {args.leakage_pw:.1f};\n"))

    pieces = []
    position = 0
    for start, end, value in sorted(edits, key=lambda edit: edit[:2]):
        if start < position:
            fail("two edits overlap")
        pieces.append(text[position:start])
        pieces.append(value)
        position = end
    pieces.append(text[position:])
    temporary = args.out + ".tmp"
    with open(temporary, "w") as out:
        out.write("".join(pieces))
    os.replace(temporary, args.out)

    print(f"derate_model: {len(pairs)} clock-to-output arc pairs on {len({pin for pin, _ in pairs})} outputs, "
          f"{len(silent)} outputs with no arc; late {args.late:g}, early {args.early:g}, clock late "
          f"{args.clock_late:g}")
    print(f"derate_model: {regridded} table pairs put on the union of their index points "
          f"({len(added)} new templates); {swapped} early values above the late one")
    print(f"derate_model: {len(tree_paths)} clock tree path arcs on {len({pin for pin, _ in tree_paths})} clock pins, "
          f"min by {args.early:g}, max by {args.clock_late:g}")
    for clock in sorted(clock for clock in extra if clock in latency):
        print(f"derate_model: {clock} longest tree path {latency[clock]:.2f} ps, late arcs +{extra[clock]:.2f} ps")


if __name__ == "__main__":
    main()
