#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True)
parser.add_argument("--release", required=True, help="for example 1.1")
parser.add_argument("--figures", required=True, help="figures.txt of check-idle-power")
parser.add_argument("--status", type=int, required=True, help="exit status of check-idle-power")
parser.add_argument("--limit-pct", type=float, required=True)
args = parser.parse_args()


def fail(messages):
    for message in messages:
        print(f"FAIL {message}")
    sys.exit(1)


# LISTED ROWS
# Only the project's own keys are read. The sign-off command's keys hold a colon.
prefix = f"release-{args.release}-"
listed = {}
with open(args.pending) as source:
    for line in source:
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key or not key.startswith(prefix):
            continue
        corner = re.fullmatch(r"idle-ratio-(ss|tt)", key[len(prefix):])
        figure = re.search(r"(\d+(?:\.\d+)?)%", reason)
        if not corner or not figure:
            fail([f"{args.pending}: row {key} names no idle ratio or gives no figure in %"])
        listed[f"idle_ratio_{corner.group(1).upper()}_pct"] = (key, figure.group(1))

# FIGURES
try:
    with open(args.figures) as source:
        figures = dict(line.split() for line in source if line.strip() and not line.startswith("#"))
except OSError:
    fail([f"no figures {args.figures}"])
except ValueError as error:
    fail([f"unreadable figures {args.figures}: {error}"])

failures = []
over = 0
for name in sorted(name for name in figures if re.fullmatch(r"idle_ratio_\w+_pct", name)):
    value = float(figures[name])
    if name in listed:
        key, listed_figure = listed.pop(name)
        if value > args.limit_pct:
            print(f"listed miss {key}: {value:.2f}% (listed: {listed_figure}%)")
        else:
            failures.append(f"row {key} lists a miss that no longer fails: remove it ({value:.2f}%, "
                            f"limit {args.limit_pct:g}%)")
    elif value > args.limit_pct:
        failures.append(f"{name} {value:.2f}% is over the {args.limit_pct:g}% limit and not listed")
    over += value > args.limit_pct
for name, (key, _) in listed.items():
    failures.append(f"row {key}: {args.figures} has no {name}")

# The figures are removed before the check, so they exist only if it reached its ratios, and its status then
# follows from them alone.
if (args.status != 0) != (over > 0):
    failures.append(f"the idle-power check exited {args.status} with {over} ratio(s) over the limit")
if failures:
    fail(failures)
print(f"PASS release {args.release} idle power ratio: nothing fails but what {args.pending} lists")
