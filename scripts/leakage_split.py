#!/usr/bin/env python3
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--leakage", nargs="*", default=[], help="per-cell leakage files of check-idle-power")
parser.add_argument("--swaps", help="swaps.txt of the leakage ECO: instance, old cell, new cell")
args = parser.parse_args()

# PIN DIRECTIONS
outputs = collections.defaultdict(set)
for lef in args.lef:
    macro = pin = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)

# CONNECTIVITY
masters = {}
drives = collections.defaultdict(list)
loads = collections.defaultdict(list)
clock_nets = set()
section = None
statement = ""
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not statement and words[:1] and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if not statement and words[:1] == ["END"]:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += line.replace("\\", "")
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        if section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = words[2]
        elif section == "NETS" and words[:1] == ["-"]:
            net = words[1]
            connections = statement.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if instance == "PIN":
                    loads[net].append("port")
                elif pin in outputs[masters.get(instance, "")]:
                    drives[instance].append(net)
                else:
                    loads[net].append(instance)
            if re.search(r"\+\s*USE\s+CLOCK", statement):
                clock_nets.add(net)
        statement = ""

# OWNER
# A cell of a unit's hierarchy belongs to that unit. A flat cell (the top's logic and what the layout added) belongs
# to the units of the nearest named cells that it drives, and the cells that drive clock nets to the clock tree.
def owner(instance):
    if any(net in clock_nets for net in drives[instance]):
        return "clock tree"
    if "." in instance:
        return instance.split(".")[0]
    seen, frontier = {instance}, [instance]
    for _ in range(20):
        found, following = set(), []
        for cell in frontier:
            for net in drives[cell]:
                for load in loads[net]:
                    if load == "port":
                        found.add("ports")
                    elif "." in load:
                        found.add(load.split(".")[0])
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        if found:
            return "+".join(sorted(found)) if len(found) <= 2 else "several units"
        frontier = following
    return "unconnected"

for leakage in args.leakage:
    by_owner = collections.defaultdict(lambda: collections.defaultdict(float))
    with open(leakage) as source:
        for line in source:
            name, master, watts = line.split()
            implant = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            by_owner[owner(name.replace("\\", ""))][implant.group(1) if implant else "other"] += float(watts)
    small = [name for name in by_owner if sum(by_owner[name].values()) < 1e-6]
    for name in small:
        for implant, watts in by_owner.pop(name).items():
            by_owner["other (under 1 uW each)"][implant] += watts
    print(f"LEAKAGE BY UNIT {leakage} (mW: SL, L, R, total)")
    for name in sorted(by_owner, key=lambda name: -sum(by_owner[name].values())):
        row = by_owner[name]
        print(f"  {name:32s} {1e3 * row['SL']:7.3f} {1e3 * row['L']:7.3f} {1e3 * row['R']:7.3f} "
              f"{1e3 * sum(row.values()):7.3f}")

# SWAPS BY UNIT
if args.swaps:
    by_owner = collections.defaultdict(collections.Counter)
    with open(args.swaps) as source:
        for line in source:
            name, old, new = line.split()
            kinds = [re.search(r"_ASAP7_75t_(SL|L|R)$", cell).group(1) for cell in (old, new)]
            by_owner[owner(name.replace("\\", ""))][" to ".join(kinds)] += 1
    kinds = sorted({kind for counts in by_owner.values() for kind in counts})
    print(f"SWAPS BY UNIT {args.swaps} ({', '.join(kinds)}, total)")
    for name in sorted(by_owner, key=lambda name: -sum(by_owner[name].values())):
        counts = by_owner[name]
        print(f"  {name:32s} " + " ".join(f"{counts[kind]:6d}" for kind in kinds) + f" {sum(counts.values()):6d}")
