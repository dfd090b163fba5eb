#!/usr/bin/env python3
import argparse
import re
import sys

from picture_common import MACRO_SIZES, read_die, write_png

GLYPHS = {
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "C": ["01111", "10000", "10000", "10000", "10000", "10000", "01111"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
}
LABELS = [
    (re.compile(r"u_tag_ram_w(\d)\.u_macro$"), "T{0}"),
    (re.compile(r"u_data_ram_w(\d)_h(\d)\.u_macro$"), "D{0}{1}"),
    (re.compile(r"u_check_ram_w(\d)\.u_macro$"), "C{0}"),
    (re.compile(r"u_log_ram_(\d)\.u_macro$"), "L{0}"),
]
BACKGROUND = (20, 20, 32)
MACRO = (40, 70, 130)
OUTLINE = (150, 200, 255)
TRUNK = (255, 210, 0)
TEXT = (255, 255, 255)
ADDED = (255, 80, 60)
SPARE = (0, 255, 255)
IMPLANTS = {"L": (90, 200, 90), "R": (80, 170, 255), "SL": (255, 80, 60)}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--root", default="clk_root", help="name prefix of the clock root buffer")
parser.add_argument("--added", help="start DEF of an ECO: cells that it lacks are drawn in red")
parser.add_argument("--implants", help="start DEF of an implant ECO: cells of another Vt are drawn by their new one")
parser.add_argument("--spares", action="store_true", help="mark each group of spare cells (spare_NNN_*)")
args = parser.parse_args()

text = open(args.def_file).read()
dbu, die_width, die_height = read_die(text, args.def_file)
width = args.width
height = int(width * die_height / die_width)
scale = width / die_width
image = [[BACKGROUND] * width for _ in range(height)]


def pixel(x, y):
    return int(x * scale), height - 1 - int(y * scale)


def fill(x0, y0, x1, y1, colour):
    left, bottom = pixel(x0, y0)
    right, top = pixel(x1, y1)
    for row in range(max(0, top), min(height, bottom + 1)):
        for column in range(max(0, left), min(width, right + 1)):
            image[row][column] = colour


# The COMPONENTS section of a DEF's text, and the master of each component by name
def component_masters(def_text):
    section = def_text[def_text.find("\nCOMPONENTS"):def_text.find("\nEND COMPONENTS")]
    return section, dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", section, re.M))


# STANDARD CELLS
# Each pixel is shaded by the count of cell origins in it.
density = [[0] * width for _ in range(height)]
components, masters = component_masters(text)
placed = re.findall(
    r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\w+\s+\+\s+)?(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M)
cells = 0
macros = []
for name, master, x, y in placed:
    if master in MACRO_SIZES:
        macros.append((name, master, int(x) / dbu, int(y) / dbu))
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        column, row = pixel(int(x) / dbu, int(y) / dbu)
        if 0 <= row < height and 0 <= column < width:
            density[row][column] += 1
            cells += 1
peak = max(max(line) for line in density) or 1
for row in range(height):
    for column in range(width):
        if density[row][column]:
            level = 60 + int(140 * min(1.0, density[row][column] / peak))
            image[row][column] = (level, level, level)
if not macros or not cells:
    sys.exit(f"FAIL {args.def_file} has {len(macros)} macros and {cells} placed cells")

# MACROS
for name, master, x, y in macros:
    size_x, size_y = MACRO_SIZES[master]
    fill(x, y, x + size_x, y + size_y, MACRO)
    fill(x, y, x + size_x, y + 0.4, OUTLINE)
    fill(x, y + size_y - 0.4, x + size_x, y + size_y, OUTLINE)
    fill(x, y, x + 0.4, y + size_y, OUTLINE)
    fill(x + size_x - 0.4, y, x + size_x, y + size_y, OUTLINE)

# CLOCK TRUNK
# The nets from the root buffer through buffers and inverters to the first other cells, as the flow holds them to M6
# and M7.
nets = text[text.find("\nNETS"):text.find("\nEND NETS")]
net_blocks = {}
driven_by = {}
loads = {}
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
    net_blocks[name] = body
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
        if pin == "Y":
            driven_by.setdefault(inst, name)
        elif pin == "A":
            loads.setdefault(name, []).append(inst)
roots = [inst for inst in driven_by if inst.startswith(args.root)]
if not roots:
    sys.exit(f"FAIL no root buffer {args.root}* in {args.def_file}")
trunk = []
pending = [driven_by[root] for root in roots]
while pending:
    net = pending.pop()
    trunk.append(net)
    for inst in loads.get(net, []):
        if re.match(r"^(BUF|INV|CKINV|HB)", masters.get(inst, "")) and inst in driven_by:
            pending.append(driven_by[inst])
segments = 0
for net in trunk:
    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                                    net_blocks[net]):
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        previous = None
        for x, y in coordinates:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                fill(x0 / dbu - 0.6, y0 / dbu - 0.6, x1 / dbu + 0.6, y1 / dbu + 0.6, TRUNK)
                segments += 1
            else:
                x, y = int(x), int(y)
            previous = (x, y)
if not segments:
    sys.exit(f"FAIL no routed segment of the clock trunk in {args.def_file}")

# LABELS
zoom = 2
for name, master, x, y in macros:
    label = next((form.format(*match.groups()) for pattern, form in LABELS if (match := pattern.search(name))), None)
    if label is None:
        sys.exit(f"FAIL no label for macro {name}")
    size_x, size_y = MACRO_SIZES[master]
    centre_x, centre_y = pixel(x + size_x / 2, y + size_y / 2)
    left = centre_x - (len(label) * 6 * zoom) // 2
    top = centre_y - (7 * zoom) // 2
    for index, character in enumerate(label):
        for glyph_row, bits in enumerate(GLYPHS[character]):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(zoom):
                        for dx in range(zoom):
                            row = top + glyph_row * zoom + dy
                            column = left + (index * 6 + glyph_column) * zoom + dx
                            if 0 <= row < height and 0 <= column < width:
                                image[row][column] = TEXT


# ECO CELLS
added = 0
if args.added:
    _, before = component_masters(open(args.added).read())
    if not before:
        sys.exit(f"FAIL no components in {args.added}")
    for name, master, x, y in placed:
        if name not in before and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill(int(x) / dbu - 0.8, int(y) / dbu - 0.8, int(x) / dbu + 0.8, int(y) / dbu + 0.8, ADDED)
            added += 1
    if not added:
        sys.exit(f"FAIL {args.def_file} adds no cell to {args.added}")

# IMPLANT ECO CELLS
# A cell whose Vt differs from the start's takes the colour of its new implant: L green, R blue, SL red.
changed = {}
if args.implants:
    _, before = component_masters(open(args.implants).read())
    if not before:
        sys.exit(f"FAIL no components in {args.implants}")
    for name, master, x, y in placed:
        implant = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if before.get(name, master) != master and implant:
            column, row = pixel(int(x) / dbu, int(y) / dbu)
            if 0 <= row < height and 0 <= column < width:
                image[row][column] = IMPLANTS[implant.group(1)]
            changed[implant.group(1)] = changed.get(implant.group(1), 0) + 1
    if not changed:
        sys.exit(f"FAIL {args.def_file} changes no implant of {args.implants}")

# SPARE GROUPS
# A square about the cells of each group
groups = {}
if args.spares:
    for name, master, x, y in placed:
        group = re.match(r"^spare_(\d+)_", name)
        if group:
            groups.setdefault(group.group(1), []).append((int(x) / dbu, int(y) / dbu))
    if not groups:
        sys.exit(f"FAIL no spare cells in {args.def_file}")
    for points in groups.values():
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        fill(centre_x - 1.6, centre_y - 1.6, centre_x + 1.6, centre_y + 1.6, SPARE)

rows = b"".join(b"\x00" + bytes(value for colour in line for value in colour) for line in image)
write_png(args.png, width, height, rows)
print(f"{len(macros)} macros, {cells} cells, {len(trunk)} trunk nets, {segments} trunk segments"
      + (f", {added} cells added" if args.added else "")
      + (f", {len(groups)} spare groups" if args.spares else "")
      + "".join(f", {count} cells to {implant}" for implant, count in sorted(changed.items())))
