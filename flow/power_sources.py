#!/usr/bin/env python3
import argparse
import math
import re
import sys

BUMP_PITCH = 50.0  # um between the bumps of one rail
PAD = 16.0         # um, pad width over the M9 straps
POINTS_ALONG = (-6.0, 0.0, 6.0)
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
STRIPE = re.compile(r"(?:NEW|ROUTED)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_straps(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and net in straps:
                    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
                    if x0 != x1:
                        sys.exit(f"power_sources: an M9 strap of {net} in {path} is not vertical")
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None or die is None:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    for net, found in straps.items():
        if not found:
            sys.exit(f"power_sources: no M9 straps of {net} in {path}")
    scaled = {net: [(x / units, low / units, high / units) for x, low, high in found] for net, found in straps.items()}
    return scaled, (die[0] / units, die[1] / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout with the M9 straps")
    args = parser.parse_args()

    straps, (width, height) = read_straps(args.def_file)
    print(f"# written by flow/power_sources.py from the M9 straps of {args.def_file}")
    for net in ("VDD", "VSS"):
        points = []
        x_first, y_first = FIRST[net]
        # The bump array runs on past the die, so a bump whose pad overlaps the die's edge feeds the straps under it.
        y = y_first - BUMP_PITCH * math.floor((y_first + PAD / 2) / BUMP_PITCH)
        while y - PAD / 2 < height:
            x = x_first - BUMP_PITCH * math.floor((x_first + PAD / 2) / BUMP_PITCH)
            while x - PAD / 2 < width:
                for strap_x, low, high in straps[net]:
                    if abs(strap_x - x) <= PAD / 2:
                        for offset in POINTS_ALONG:
                            if low <= y + offset <= high:
                                points.append((strap_x, y + offset))
                x += BUMP_PITCH
            y += BUMP_PITCH
        if not points:
            sys.exit(f"power_sources: no strap of {net} lies under a bump")
        rows = ",\n    ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [\n    {rows},\n]")


if __name__ == "__main__":
    main()
