#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--alone", required=True, help="alone.txt of the leakage ECO")
parser.add_argument("--leakage", required=True, help="per-cell leakage of the start at SS over the idle window")
parser.add_argument("--setup-margin", type=float, required=True)
parser.add_argument("--slew-limit", type=float, required=True)
args = parser.parse_args()

leakage = {}
with open(args.leakage) as source:
    for line in source:
        name, master, watts = line.split()
        leakage[name.replace("\\", "")] = float(watts)

# CELLS THAT KEEP THEIR MARGIN ALONE
rows = {"SL": [0, 0, 0.0, 0.0], "L": [0, 0, 0.0, 0.0]}
with open(args.alone) as source:
    for line in source:
        name, master, before, after, slew = line.split()
        implant = re.search(r"_ASAP7_75t_(SL|L|R)$", master).group(1)
        if implant not in rows:
            continue
        watts = leakage.get(name.replace("\\", ""), 0.0)
        row = rows[implant]
        row[0] += 1
        row[2] += watts
        if float(after) >= args.setup_margin and float(slew) <= args.slew_limit:
            row[1] += 1
            row[3] += watts

total_cells = sum(row[1] for row in rows.values())
for implant, (cells, kept, watts, kept_watts) in rows.items():
    print(f"HEADROOM {implant} {kept} of {cells} data cells keep {args.setup_margin:g} ps of setup and "
          f"{args.slew_limit:g} ps of slew with the slower implant, carrying {1e3 * kept_watts:.3f} of "
          f"{1e3 * watts:.3f} mW")
print(f"HEADROOM cells {total_cells}")
if not total_cells:
    sys.exit("no cell can be swapped")
