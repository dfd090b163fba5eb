#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 19
SCAN_MAX_LENGTH = 700
SIGNAL_LAYERS = ("M1", "M7")  # the plan's range; the router may start above M1
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
VIA_PAD_LENGTH = 2.0  # supply shapes up to this long are pads of a via stack

# Share of each signal layer's track length that the supply grid takes, with the spacing to a wire beside it, in
# 10 um tiles over standard cells and over macros (Floorplan, Power grid in the specification).
TRACK_TILE = 10.0
TRACK_CLEARANCE = {"M3": 0.029, "M4": 0.052, "M5": 0.052, "M6": 0.056, "M7": 0.056}  # spacing plus half a wire
VERTICAL_LAYERS = {"M3", "M5", "M7"}
GRID_TRACK_BUDGET = {
    "cells": {"M3": 5.0, "M4": 5.0, "M5": 5.0, "M6": 5.0, "M7": 5.0},
    "macros": {"M5": 5.0, "M6": 5.0, "M7": 5.0},
}

SIDES = [("cl_", "west"), ("mu_", "east"), ("log_", "east")]
DEFAULT_SIDE = "south"

# Orientation of each macro in each macro plan, by instance name (DEF: N is R0, FN is MY).
ORIENTATIONS = {
    "split_checks": [
        (r"^u_tag_pipe\.u_tag_ram_w[0-3]\.u_macro$", "FN"),
        (r"^u_data_banks\.u_data_ram_w[02]_h[01]\.u_macro$", "FN"),
        (r"^u_data_banks\.u_data_ram_w[13]_h[01]\.u_macro$", "N"),
        (r"^u_data_banks\.u_check_ram_w[02]\.u_macro$", "FN"),
        (r"^u_data_banks\.u_check_ram_w[13]\.u_macro$", "N"),
        (r"^u_log_queue\.u_log_ram_[0-2]\.u_macro$", "N"),
    ],
    "stacked_checks": [
        (r"^u_tag_pipe\.u_tag_ram_w[0-3]\.u_macro$", "FN"),
        (r"^u_data_banks\.u_data_ram_w[02]_h[01]\.u_macro$", "FN"),
        (r"^u_data_banks\.u_data_ram_w[13]_h[01]\.u_macro$", "N"),
        (r"^u_data_banks\.u_check_ram_w[0-3]\.u_macro$", "FN"),
        (r"^u_log_queue\.u_log_ram_[0-2]\.u_macro$", "N"),
    ],
}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = words[1]
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes, classes


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def statements(path):
    section = None
    words = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            for word in line.split():
                if section is None and not words and word in (
                        "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
                        "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES"):
                    section = word
                    words = [word]
                    continue
                if not words and word == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    if section is None and word == "DESIGN":
                        return
                    if word != section:
                        raise Failure(f"{path}: END {word} inside {section}")
                    section = None
                    words = []
                    continue
                if word == ";":
                    yield section, words
                    words = []
                elif word.endswith(";") and section is None:
                    words.append(word[:-1])
                    yield section, words
                    words = []
                else:
                    words.append(word)
    raise Failure(f"{path}: no END DESIGN")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise Failure(f"bad point in: {' '.join(words[:12])}")
    return float(words[index + 1]), float(words[index + 2])


# Each path of a special net as (layer, width, start, end, None), and each via placed on a lone point as
# (layer, width, point, None, the word after the point).
def special_wiring(words):
    layer = width = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, width = words[index + 1], float(words[index + 2])
            index += 3
            continue
        if word == "(" and layer is not None:
            start = point(words, index)
            index += 4
            if index < len(words) and words[index] == "(":
                end = (start[0] if words[index + 1] == "*" else float(words[index + 1]),
                       start[1] if words[index + 2] == "*" else float(words[index + 2]))
                yield layer, width, start, end, None
                index += 4
            else:
                yield layer, width, start, None, words[index] if index < len(words) else None
                index += 1
            layer = None
            continue
        index += 1


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply": [], "units": None, "die": None}
    for section, words in statements(path):
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = (point(words, 1), point(words, 5))
            elif words[0] == "ROW":
                origin = (float(words[3]), float(words[4]))
                count = (int(words[7]), int(words[9]))
                step = (float(words[11]), float(words[12]))
                design["rows"].append((origin, count, step, words[5]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            continue
        elif section == "COMPONENTS":
            if words[0] != "-":
                raise Failure(f"{path}: bad component: {' '.join(words[:8])}")
            name, master = unescape(words[1]), words[2]
            location = orient = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    location = point(words, index + 1)
                    orient = words[index + 5]
            design["components"][name] = (master, location, orient)
        elif section == "PINS":
            name = unescape(words[1])
            location = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    location = point(words, words.index(keyword) + 1)
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
            design["pins"][name] = (location, net)
        elif section == "NETS":
            name = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][name] = members
        elif section == "SPECIALNETS":
            for layer, width, start, end, via in special_wiring(words):
                if end is not None:
                    design["supply"].append((words[1], layer, start, end))
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Failure(f"{path}: no units, die area or rows")
    return design


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, text):
        print(("pass " if ok else "MISS ") + text)
        if not ok:
            self.misses.append(text)


def read_level(path):
    values = read_config(path)
    try:
        utilization = tuple(float(value) for value in values["FLOORPLAN_UTILIZATION"].split())
        die = tuple(float(value) for value in values["FLOORPLAN_DIE"].split())
        plan = values["MACRO_PLAN"]
    except KeyError as key:
        raise Failure(f"{path} sets no {key}")
    if len(utilization) != 2 or len(die) != 2 or plan not in ORIENTATIONS:
        raise Failure(f"{path}: FLOORPLAN_UTILIZATION and FLOORPLAN_DIE need two numbers, MACRO_PLAN one of "
                      f"{', '.join(ORIENTATIONS)}")
    return {"utilization": utilization, "die": die, "orientations": ORIENTATIONS[plan]}


def check_floorplan(design, sizes, classes, level, report):
    units = design["units"]
    (die_x0, die_y0), (die_x1, die_y1) = design["die"]
    site_width, site_height = sizes["asap7sc7p5t"]
    xs0, ys0, xs1, ys1 = [], [], [], []
    for (x, y), (count_x, count_y), (step_x, step_y), site in design["rows"]:
        xs0.append(x)
        ys0.append(y)
        xs1.append(x + count_x * (step_x or site_width * units))
        ys1.append(y + (count_y - 1) * step_y + site_height * units)
    core = (min(xs0), min(ys0), max(xs1), max(ys1))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    cell_area = 0.0
    for name, (master, location, orient) in design["components"].items():
        if master not in sizes:
            raise Failure(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    low, high = level["utilization"]
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.2f}% of the core at the floorplan (limits {low} to {high})")

    die_size = ((die_x1 - die_x0) / units, (die_y1 - die_y0) / units)
    die = level["die"]
    report.check(all(abs(size - planned) < 0.001 for size, planned in zip(die_size, die)),
                 f"die {die_size[0]:.3f} x {die_size[1]:.3f} um (planned {die[0]:.3f} x {die[1]:.3f})")

    for label, (x0, y0, x1, y1) in (("core", core), ("die", (die_x0, die_y0, die_x1, die_y1))):
        aspect = (x1 - x0) / (y1 - y0)
        report.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"{label} aspect {aspect:.3f} (target {ASPECT})")
    return core


def macro_boxes(design, sizes, classes):
    units = design["units"]
    boxes = {}
    for name, (master, location, orient) in design["components"].items():
        if classes.get(master) != "BLOCK":
            continue
        if location is None:
            raise Failure(f"macro {name} is not placed")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (location[0] / units, location[1] / units, location[0] / units + width, location[1] / units + height)
    return boxes


def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance
            and b[1] < a[3] - tolerance)


def check_macros(design, sizes, classes, config, level, core, report):
    units = design["units"]
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    boxes = macro_boxes(design, sizes, classes)
    report.check(len(boxes) == 19, f"{len(boxes)} macros placed (19 expected)")

    core_um = tuple(value / units for value in core)
    outside = [name for name, box in boxes.items()
               if box[0] < core_um[0] - 1e-3 or box[1] < core_um[1] - 1e-3
               or box[2] > core_um[2] + 1e-3 or box[3] > core_um[3] + 1e-3]
    report.check(not outside, f"macros inside the core{': ' + ', '.join(outside) if outside else ''}")
    names = sorted(boxes)
    clashes = [f"{a} {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, f"no macros overlap{': ' + ', '.join(clashes) if clashes else ''}")

    halos = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for name, b in boxes.items()}
    intruders = []
    for name, (master, location, orient) in design["components"].items():
        if name in boxes or location is None:
            continue
        width, height = sizes[master]
        box = (location[0] / units, location[1] / units, location[0] / units + width, location[1] / units + height)
        for macro, halo in halos.items():
            if overlaps(box, halo):
                intruders.append(f"{name} in the halo of {macro}")
    report.check(not intruders, f"no cell within the macro halos ({halo_x} x {halo_y} um)"
                 f"{': ' + '; '.join(intruders[:5]) if intruders else ''}")

    site_width, site_height = sizes["asap7sc7p5t"]
    rows_in_halo = 0
    for (x, y), (count_x, count_y), (step_x, step_y), site in design["rows"]:
        row = (x / units, y / units, x / units + count_x * site_width, y / units + site_height)
        rows_in_halo += any(overlaps(row, halo) for halo in halos.values())
    report.check(rows_in_halo == 0, f"{rows_in_halo} rows run into a macro halo")

    wrong = []
    for name, (master, location, orient) in design["components"].items():
        if name not in boxes:
            continue
        expected = [want for pattern, want in level["orientations"] if re.match(pattern, name)]
        if len(expected) != 1 or orient != expected[0]:
            wrong.append(f"{name} {orient} (plan {expected[0] if expected else 'none'})")
    report.check(not wrong, f"macro orientations as planned{': ' + '; '.join(wrong) if wrong else ''}")


def check_pins(design, report):
    units = design["units"]
    (die_x0, die_y0), (die_x1, die_y1) = design["die"]
    wrong = []
    for name, (location, net) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        if x <= die_x0 + 0.5 * units:
            side = "west"
        elif x >= die_x1 - 0.5 * units:
            side = "east"
        elif y <= die_y0 + 0.5 * units:
            side = "south"
        elif y >= die_y1 - 0.5 * units:
            side = "north"
        else:
            side = "inside"
        wanted = next((want for prefix, want in SIDES if name.startswith(prefix)), DEFAULT_SIDE)
        if side != wanted:
            wrong.append(f"{name} on the {side} (wanted {wanted})")
    report.check(not wrong, f"{len(design['pins'])} pins on their edges{': ' + '; '.join(wrong[:8]) if wrong else ''}")


def check_scan(design, report):
    pin_net = {name: net for name, (location, net) in design["pins"].items()}
    masters = {name: master for name, (master, location, orient) in design["components"].items()}
    members = design["nets"]
    output = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if pin in ("QN", "Y"):
                output[(inst, pin)] = net

    def next_stops(net, end_pin):
        # Flops (by SI) and the end port reached from a net, through the buffers and inverters of repair.
        stops, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in members.get(current, []):
                if inst == "PIN" and pin == end_pin:
                    stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((inst, pin))
                elif pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", masters.get(inst, "")) and (inst, "Y") in output:
                    nets.append(output[(inst, "Y")])
        return stops

    lengths = []
    for chain in range(SCAN_CHAINS):
        end_pin = f"scan_out[{chain}]"
        net = pin_net.get(f"scan_in[{chain}]")
        length, seen = 0, set()
        while True:
            stops = next_stops(net, end_pin) if net else []
            if len(stops) != 1 or stops[0][0] in seen:
                length = -1
                break
            inst = stops[0][0]
            if inst == "PIN":
                break
            seen.add(inst)
            length += 1
            net = output.get((inst, "QN"))
        lengths.append(length if length > 0 else -1)
    broken = [str(chain) for chain, length in enumerate(lengths) if length < 0]
    report.check(not broken, f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} scan chains run from scan_in to scan_out"
                 f"{' (broken: ' + ', '.join(broken) + ')' if broken else ''}")
    longest = max(lengths) if lengths else 0
    report.check(0 < longest <= SCAN_MAX_LENGTH, f"longest scan chain {longest} flops (limit {SCAN_MAX_LENGTH})")


def check_layers(design, config, report):
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    order = [f"M{index}" for index in range(1, 10)]
    inside = (layers[0] in order and layers[1] in order
              and order.index(SIGNAL_LAYERS[0]) <= order.index(layers[0]) <= order.index(layers[1])
              and layers[1] == SIGNAL_LAYERS[1])
    report.check(inside, f"signal layers {layers[0]} to {layers[1]} (plan {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    units = design["units"]
    straps = {}
    for net, layer, start, end in design["supply"]:
        length = max(abs(end[0] - start[0]), abs(end[1] - start[1])) / units
        if length > VIA_PAD_LENGTH:
            straps.setdefault(layer, 0)
            straps[layer] += 1
    extra = sorted(set(straps) - SUPPLY_STRAP_LAYERS)
    report.check(bool(straps) and not extra and {"M8", "M9"} <= set(straps),
                 f"supply wires on {', '.join(sorted(straps)) or 'no layer'} (rails M1 and M2, mesh M8 and M9)")


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name, layer = words[1], None
                    vias[name] = []
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and layer and words[0] == "RECT":
                    vias[name].append((layer, *(float(value) for value in words[1:5])))
    return vias


def read_grid(path, lef_vias):
    units = None
    tracks = {}
    vias = {}
    shapes = []
    for section, words in statements(path):
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                vias.update(lef_via_shapes(lef_vias, units))
            elif words[0] == "TRACKS" and len(words) >= 9:
                direction, start, count, step, layer = words[1], float(words[2]), int(words[4]), float(words[6]), words[8]
                tracks.setdefault(layer, {})[direction] = (start, count, step)
        elif section == "VIAS" and words[0] == "-":
            vias[words[1]] = via_pads(words)
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer, width, start, end, via in special_wiring(words):
                if end is not None:
                    half = width / 2
                    shapes.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half))
                elif via in vias:
                    for pad_layer, dx0, dy0, dx1, dy1 in vias[via]:
                        shapes.append((pad_layer, start[0] + dx0, start[1] + dy0, start[0] + dx1, start[1] + dy1))
                else:
                    raise Failure(f"{path}: unknown supply via {via or 'at end'}")
    if units is None or not tracks:
        raise Failure(f"{path}: no units or tracks")
    return units, tracks, shapes


def lef_via_shapes(lef_vias, units):
    return {name: [(layer, x0 * units, y0 * units, x1 * units, y1 * units) for layer, x0, y0, x1, y1 in rects]
            for name, rects in lef_vias.items()}


def via_pads(words):
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields.setdefault(key, []).append(values)
        else:
            index += 1
    if "RECT" in fields:
        return [(values[0], float(values[2]), float(values[3]), float(values[6]), float(values[7]))
                for values in fields["RECT"]]
    if "VIARULE" not in fields:
        raise Failure(f"supply via {words[1]} has neither rectangles nor a via rule")
    cut_x, cut_y = (float(value) for value in fields["CUTSIZE"][0])
    bottom, _, top = fields["LAYERS"][0]
    space_x, space_y = (float(value) for value in fields["CUTSPACING"][0])
    enclosure = [float(value) for value in fields["ENCLOSURE"][0]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
    offset = [float(value) for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
    cut_w = columns * cut_x + (columns - 1) * space_x
    cut_h = rows * cut_y + (rows - 1) * space_y
    pads = []
    for layer, (enc_x, enc_y), (off_x, off_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        pads.append((layer, off_x - cut_w / 2 - enc_x, off_y - cut_h / 2 - enc_y, off_x + cut_w / 2 + enc_x,
                     off_y + cut_h / 2 + enc_y))
    return pads


def merged_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def check_grid_tracks(path, lefs, macros, core, report):
    units, tracks, shapes = read_grid(path, read_lef_vias(lefs))
    x0, y0, x1, y1 = (value / units for value in core)
    columns = int((x1 - x0) // TRACK_TILE)
    rows = int((y1 - y0) // TRACK_TILE)
    kinds = {}
    for row in range(rows):
        for column in range(columns):
            tile = (x0 + column * TRACK_TILE, y0 + row * TRACK_TILE,
                    x0 + (column + 1) * TRACK_TILE, y0 + (row + 1) * TRACK_TILE)
            if any(box[0] <= tile[0] and box[1] <= tile[1] and box[2] >= tile[2] and box[3] >= tile[3]
                   for box in macros.values()):
                kinds[row, column] = "macros"
            elif not any(overlaps(box, tile) for box in macros.values()):
                kinds[row, column] = "cells"
    for layer, clearance in TRACK_CLEARANCE.items():
        vertical = layer in VERTICAL_LAYERS
        if ("X" if vertical else "Y") not in tracks.get(layer, {}):
            raise Failure(f"{path}: no tracks across {layer}")
        start, count, step = tracks[layer]["X" if vertical else "Y"]
        start, step = start / units, step / units
        blocked = {}
        for shape_layer, sx0, sy0, sx1, sy1 in shapes:
            if shape_layer != layer:
                continue
            sx0, sy0, sx1, sy1 = (value / units for value in (sx0, sy0, sx1, sy1))
            across = (sx0 - clearance, sx1 + clearance) if vertical else (sy0 - clearance, sy1 + clearance)
            along = (sy0 - clearance, sy1 + clearance) if vertical else (sx0 - clearance, sx1 + clearance)
            first = max(0, int((across[0] - start) // step))
            for index in range(first, count):
                position = start + index * step
                if position >= across[1]:
                    break
                if position <= across[0]:
                    continue
                blocked.setdefault(index, []).append(along)
        origin_along, origin_across = (y0, x0) if vertical else (x0, y0)
        lengths = {}
        for index, intervals in blocked.items():
            position = start + index * step
            across_tile = int((position - origin_across) // TRACK_TILE)
            by_tile = {}
            for low, high in intervals:
                first_tile = max(0, int((low - origin_along) // TRACK_TILE))
                last_tile = int((high - origin_along) // TRACK_TILE)
                for tile in range(first_tile, last_tile + 1):
                    tile_low = origin_along + tile * TRACK_TILE
                    clipped = (max(low, tile_low), min(high, tile_low + TRACK_TILE))
                    if clipped[1] > clipped[0]:
                        by_tile.setdefault(tile, []).append(clipped)
            for tile, pieces in by_tile.items():
                key = (tile, across_tile) if vertical else (across_tile, tile)
                lengths[key] = lengths.get(key, 0.0) + merged_length(pieces)
        shares = {"cells": [], "macros": []}
        for (row, column), kind in kinds.items():
            tile = (x0 + column * TRACK_TILE, y0 + row * TRACK_TILE)
            low = tile[0] if vertical else tile[1]
            total = sum(1 for index in range(count) if low <= start + index * step < low + TRACK_TILE) * TRACK_TILE
            if total:
                shares[kind].append(100.0 * lengths.get((row, column), 0.0) / total)
        for kind, budgets in GRID_TRACK_BUDGET.items():
            if layer not in budgets:
                continue
            values = shares[kind]
            if not values:
                report.check(False, f"no 10 um tile over {kind} to measure the grid's share of {layer} tracks")
                continue
            mean = sum(values) / len(values)
            report.check(mean <= budgets[layer], f"supply grid takes {mean:.1f}% of the {layer} track length over "
                         f"{kind} (budget {budgets[layer]:.0f}%, worst tile {max(values):.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--level", default="flow/levels/l2_slice.mk", help="the level's outline and macro plan")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's)")
    args = parser.parse_args()

    try:
        lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef/*.lef")))
        sizes, classes = read_lef_sizes(lefs)
        config = read_config(args.config)
        for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if key not in config:
                raise Failure(f"{args.config} sets no {key}")
        level = read_level(args.level)
        report = Report()
        floorplan = read_def(args.floorplan)
        core = check_floorplan(floorplan, sizes, classes, level, report)
        check_grid_tracks(args.floorplan, lefs, macro_boxes(floorplan, sizes, classes),
                          tuple(value for value in core), report)
        placed = read_def(args.placed)
        check_macros(placed, sizes, classes, config, level, core, report)
        check_pins(placed, report)
        check_scan(placed, report)
        check_layers(placed, config, report)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    if report.misses:
        print(f"{len(report.misses)} misses")
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
