#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
TRUNK_LAYERS = {"M6", "M7"}
ROOT_GATES = ["u_cg_req", "u_cg_data", "u_cg_epoch", "u_cg_log", "u_cg_buf", "u_cg_macro", "u_cg_free"]
# A trunk net reaches its buffers' pins on M1, so short pin-access segments on lower layers are allowed.
PIN_ACCESS_UM = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LEF SIZES
sizes = {}
sites = {}
for lef in args.lef:
    if not os.path.isfile(lef):
        fail(f"no LEF {lef}")
    kind = name = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif words[:1] == ["SIZE"] and name:
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))

# DEF
if not os.path.isfile(args.def_file):
    fail(f"no layout {args.def_file}")
with open(args.def_file) as source:
    text = source.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
if not units:
    fail(f"no UNITS in {args.def_file}")
scale = float(units.group(1))


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no {name} section in {args.def_file}")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


components = {}
for entry in section("COMPONENTS"):
    words = entry.split()
    if words[0] != "-" or len(words) < 3:
        fail(f"unreadable component: {entry[:80]}")
    components[words[1]] = words[2]

# CORE
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.MULTILINE)
if not rows:
    fail(f"no rows in {args.def_file}")
left = bottom = float("inf")
right = top = float("-inf")
for site, x, y, columns, lines, step_x, step_y in rows:
    if site not in sites:
        fail(f"no size for site {site}")
    width, height = sites[site]
    x, y = int(x) / scale, int(y) / scale
    left, bottom = min(left, x), min(bottom, y)
    right = max(right, x + (int(columns) - 1) * int(step_x) / scale + width)
    top = max(top, y + (int(lines) - 1) * int(step_y) / scale + height)
core = (right - left) * (top - bottom)

# THRESHOLD VOLTAGE AND UTILIZATION
cells = slvt = 0
used = 0.0
for name, master in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    used += width * height
    if master.startswith("fakeram") or PHYSICAL.match(master):
        continue
    cells += 1
    slvt += master.endswith("_ASAP7_75t_SL")
if not cells:
    fail("no standard cells")
slvt_pct = 100.0 * slvt / cells
print(f"SLVT {slvt} of {cells} standard cells, {slvt_pct:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
print(f"UTILIZATION {100.0 * used / core:.1f}% ({used:.0f} um2 of cells, taps and macros over a core of "
      f"{right - left:.1f} x {top - bottom:.1f} um)")

# CLOCK TRUNKS
nets = {}
for entry in section("NETS"):
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        fail(f"unreadable net: {entry[:80]}")
    pins = []
    wires = []
    position = 2
    layer = None
    point = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[position + 1]
            point = None
            position += 2
            continue
        if word == "(" and layer is None:
            pins.append((words[position + 1], words[position + 2]))
            position += 4
            continue
        if word == "(":
            x, y = words[position + 1], words[position + 2]
            x = point[0] if x == "*" else int(x) / scale
            y = point[1] if y == "*" else int(y) / scale
            if point is not None:
                wires.append((layer, abs(x - point[0]) + abs(y - point[1])))
            point = (x, y)
            position += 3 if words[position + 3] == ")" else 4
            continue
        if word == "RECT":
            position += 6
            continue
        position += 1
    nets[words[1]] = (pins, wires)

drivers = {}
loads = {}
for net, (pins, _) in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if pin in ("Y", "GCLK"):
            drivers[instance] = net
        else:
            loads.setdefault(net, []).append(instance)

port_net = next((net for net, (pins, _) in nets.items() if ("PIN", "clk") in pins), None)
if port_net is None:
    fail("no net on the clk port")
roots = [instance for instance in loads.get(port_net, []) if REPEATER.match(components.get(instance, ""))]
if len(roots) != 1:
    fail(f"the clk port drives {len(roots)} buffers, not one root buffer")

trunk = []
reached = set()
pending = [drivers[roots[0]]]
while pending:
    net = pending.pop()
    trunk.append(net)
    for instance in loads.get(net, []):
        gate = next((name for name in ROOT_GATES if instance.startswith(name + ".")), None)
        if gate:
            reached.add(gate)
        elif REPEATER.match(components[instance]) and instance in drivers:
            pending.append(drivers[instance])
missing = [gate for gate in ROOT_GATES if gate not in reached]
if missing:
    fail(f"the trunk from {roots[0]} reaches no {' '.join(missing)}")

faults = []
for net in trunk:
    wires = nets[net][1]
    if not wires:
        faults.append(f"{net} is not routed")
    length = {}
    for layer, span in wires:
        length[layer] = length.get(layer, 0.0) + span
        if layer not in TRUNK_LAYERS and span > PIN_ACCESS_UM:
            faults.append(f"{net} has {span:.1f} um on {layer}")
    print(f"TRUNK {net} " + " ".join(f"{layer} {um:.1f} um" for layer, um in sorted(length.items())))

failures = []
if slvt_pct > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
if faults:
    for fault in faults[:10]:
        print(f"  {fault}")
    failures.append(f"{len(faults)} trunk wires off M6 and M7 or unrouted")
if failures:
    fail("; ".join(failures))
print(f"PASS SLVT share, and {len(trunk)} trunk nets to {len(ROOT_GATES)} root gates on M6 and M7")
