#!/usr/bin/env python3
import argparse
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN_X = 28 * SITE_WIDTH  # 1.512 um, so that the die keeps the core's ratio
MARGIN_Y = 4 * ROW_HEIGHT   # 1.08 um
MACRO_PATTERN = re.compile(r"^fakeram")
FLOP_PATTERN = re.compile(r"^DFFHQNx[12]_")
SCAN_GROWTH = 0.0729  # um2 from DFFHQNx1 or x2 to its SDFH twin, swapped in right after the floorplan
LINE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")


def read_areas(path):
    cells = macros = 0.0
    flops = 0
    total = None
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            match = LINE.match(line)
            if match:
                area = float(match.group(2))
                if match.group(3) == "cells":
                    total = area
                elif MACRO_PATTERN.match(match.group(3)):
                    macros += area
                else:
                    cells += area
                    if FLOP_PATTERN.match(match.group(3)):
                        flops += int(match.group(1))
            elif not re.match(r"^\s*(===|\d+\s+-\s|Chip area|of which)", line):
                sys.exit(f"outline: cannot read this line of {path}: {line.rstrip()}")
    if total is None or macros == 0.0:
        sys.exit(f"outline: {path} gives no total or no macro area")
    if abs(cells + macros - total) > 0.01 * total:
        sys.exit(f"outline: cell areas in {path} add up to {cells + macros:.1f}, not {total:.1f}")
    return cells, macros, flops


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="cell usage report of synthesis")
    parser.add_argument("output", help="make include to write")
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="core of the level in um")
    parser.add_argument("--utilization", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="band of the starting utilization in percent")
    args = parser.parse_args()

    cells, macros, flops = read_areas(args.report)
    cells += flops * SCAN_GROWTH
    width, height = args.core
    if abs(snap(width, SITE_WIDTH) - width) > 1e-6 or abs(snap(height, ROW_HEIGHT) - height) > 1e-6:
        sys.exit(f"outline: core {width} x {height} um is off the site grid")
    utilization = 100 * (cells + macros) / (width * height)
    if not args.utilization[0] <= utilization <= args.utilization[1]:
        sys.exit(f"outline: utilization {utilization:.2f}% of the {width} x {height} um core lies outside "
                 f"{args.utilization[0]} to {args.utilization[1]}%")
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y

    with open(args.output, "w") as out:
        out.write(f"# written by flow/outline.py from {args.report}\n")
        out.write(f"# cells {cells:.1f} um2 with {flops} scan flops, macros {macros:.1f} um2, utilization "
                  f"{utilization:.2f}%, aspect {width / height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    print(f"outline: core {width:.3f} x {height:.3f} um for {cells:.0f} um2 of cells and {macros:.0f} um2 of macros")


if __name__ == "__main__":
    main()
