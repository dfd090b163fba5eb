#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"^(.+)\[(\d+)\]$")
SINGLE = ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en")  # named alone, not by interface


def fail(message):
    sys.exit(f"pin_map: {message}")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif pin and fields[0] == "USE":
                pins[pin]["use"] = fields[1]
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and fields[0] == "RECT":
                pins[pin]["shapes"].append((layer, *(float(value) for value in fields[1:5])))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    sides = []
    if x0 <= 0.001:
        sides.append("west")
    if x1 >= width - 0.001:
        sides.append("east")
    if y0 <= 0.001:
        sides.append("south")
    if y1 >= height - 0.001:
        sides.append("north")
    if len(sides) != 1:
        return None
    return sides[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the slice")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    groups = defaultdict(lambda: {"bits": 0, "low": None, "high": None})
    supplies = defaultdict(set)
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            for layer, *_ in pin["shapes"]:
                supplies[name].add(layer)
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        if edge is None:
            fail(f"pin {name} is not on one edge of the outline")
        match = BIT.match(name)
        port = match.group(1) if match else name
        if port not in SINGLE:
            port = port.split("_")[0] + "_*"
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        group = groups[(edge, shape[0], port)]
        group["bits"] += 1
        group["low"] = along if group["low"] is None else min(group["low"], along)
        group["high"] = along if group["high"] is None else max(group["high"], along)

    # Interfaces of one edge and layer, in order along the edge
    print(f".. Written by scripts/pin_map.py from {args.lef}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 8 42 12 28")
    print()
    print("   * - Edge")
    print("     - Layer")
    print("     - Ports")
    print("     - Pins")
    print("     - Span (um)")
    rows = defaultdict(list)
    for (edge, layer, port), group in groups.items():
        rows[(edge, layer)].append((group["low"], port, group))
    for (edge, layer) in sorted(rows, key=lambda key: ("west", "east", "south", "north").index(key[0])):
        axis = "y" if edge in ("west", "east") else "x"
        for low, port, group in sorted(rows[(edge, layer)]):
            print(f"   * - {edge.capitalize()}")
            print(f"     - {layer}")
            print(f"     - ``{port}``")
            print(f"     - {group['bits']}")
            span = f"{low:.1f}" if group["high"] - low < 0.05 else f"{low:.1f} to {group['high']:.1f}"
            print(f"     - {axis} {span}")
    for name in sorted(supplies):
        print("   * - Top")
        print(f"     - {', '.join(sorted(supplies[name]))}")
        print(f"     - ``{name}``")
        print(f"     - {len(pins[name]['shapes'])} straps")
        print("     - over the outline")


if __name__ == "__main__":
    main()
