#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="figures.txt of check-idle-power")
parser.add_argument("--reference-mw", type=float, required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--figure", default="leakage_SS_idle_mw")
args = parser.parse_args()

try:
    with open(args.figures) as source:
        figures = dict(line.split() for line in source if line.strip() and not line.startswith("#"))
except (OSError, ValueError) as error:
    print(f"FAIL unreadable figures {args.figures}: {error}")
    sys.exit(1)
if args.figure not in figures:
    print(f"FAIL {args.figures} has no {args.figure}")
    sys.exit(1)

leakage = float(figures[args.figure])
share = 100.0 * leakage / args.reference_mw
print(f"LEAKAGE {args.figure} {leakage:.3f} mW, {share:.1f}% of {args.reference_mw:.3f} mW (limit {args.limit_pct:.0f}%)")
if share > args.limit_pct:
    print(f"FAIL standard-cell leakage is {share:.1f}% of the reference")
    sys.exit(1)
print("PASS standard-cell leakage")
