#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die and macros")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

# DIE AND MACROS
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"FAIL {args.def_file} has no UNITS or DIEAREA line")
dbu = int(units.group(1))
die_width = int(die.group(3)) / dbu
die_height = int(die.group(4)) / dbu
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
    macros.append((master, int(x) / dbu, int(y) / dbu))
sizes = {"fakeram7_256x34": (8.93, 42.0), "fakeram7_256x256": (33.25, 84.0),
         "fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}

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
    width, tall = sizes.get(master, (0, 0))
    left, right = int(x * scale), min(args.width - 1, int((x + width) * scale))
    top, bottom = height - 1 - min(height - 1, int((y + tall) * scale)), height - 1 - int(y * scale)
    for column in range(left, right + 1):
        for row in (top, bottom):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes([120, 200, 255])
    for row in range(top, bottom + 1):
        for column in (left, right):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes([120, 200, 255])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    output.write(chunk(b"IEND", b""))
print(f"{found} congestion markers, peak {peak} tracks over in one pixel, {len(macros)} macros")
