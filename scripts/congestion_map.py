#!/usr/bin/env python3
import argparse
import re
import sys

from picture_common import MACRO_SIZES, read_die, write_png

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die and macros")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

# DIE AND MACROS
text = open(args.def_file).read()
dbu, die_width, die_height = read_die(text, args.def_file)
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
    macros.append((master, int(x) / dbu, int(y) / dbu))

# CONGESTION
height = int(args.width * die_height / die_width)
scale = args.width / die_width
heat = [[0.0] * args.width for _ in range(height)]
found = 0
report = open(args.report).read()
for congestion, x1, y1, x2, y2 in re.findall(
        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
    found += 1
    for row in range(int(float(y1) * scale), min(height, int(float(y2) * scale) + 1)):
        for column in range(int(float(x1) * scale), min(args.width, int(float(x2) * scale) + 1)):
            heat[height - 1 - row][column] += int(congestion)
if found == 0:
    sys.exit(f"FAIL {args.report} holds no congestion marker")
peak = max(max(line) for line in heat)

# PICTURE
pixels = []
for row in range(height):
    line = bytearray([0])
    for column in range(args.width):
        level = heat[row][column] / peak if peak else 0.0
        if level > 0:
            line += bytes([255, int(255 * (1 - level)), 0])
        else:
            line += bytes([24, 24, 40])
    pixels.append(line)
for master, x, y in macros:
    width, tall = MACRO_SIZES.get(master, (0, 0))
    left, right = int(x * scale), min(args.width - 1, int((x + width) * scale))
    top, bottom = height - 1 - min(height - 1, int((y + tall) * scale)), height - 1 - int(y * scale)
    for column in range(left, right + 1):
        for row in (top, bottom):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes([120, 200, 255])
    for row in range(top, bottom + 1):
        for column in (left, right):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes([120, 200, 255])


write_png(args.png, args.width, height, b"".join(pixels))
print(f"{found} congestion markers, peak {peak} tracks over in one pixel, {len(macros)} macros")
