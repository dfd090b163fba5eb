#!/usr/bin/env python3
import argparse
import json
import os
import re

from netlist_sim import fail, simulate, MACRO_MODELS

CONTROLS = 15

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--plusargs", help="file of extra plusargs")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)
rtl = [os.path.expandvars(name) for name in design["files"]]

# The clock gates instantiate the kit's ICG.
kit_seq = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
files = [*rtl, *MACRO_MODELS, kit_seq, "tests/xprop_tb.sv"]
for name in files:
    if not os.path.isfile(name):
        fail(f"no source {name}")

plusargs = []
if args.plusargs:
    with open(args.plusargs) as source:
        plusargs = source.read().split()
lines, status = simulate(args.simulator, files, "xprop_tb", plusargs, args.out, stop_on_error=False)

unknown = {}
for line in lines:
    match = re.match(r"OUTPUT (\w+) unknown (\d+) of (\d+)$", line)
    if match:
        unknown[match.group(1)] = int(match.group(2))
        print(line[len("OUTPUT "):])
bad = [name for name, cycles in unknown.items() if cycles]
if len(unknown) != CONTROLS:
    fail(f"{len(unknown)} of {CONTROLS} control outputs reported")
if status != 0:
    fail(f"the simulator exited with {status} (see {args.out}/simulation.log); unknown after reset: {' '.join(bad)}")
if bad or "XPROP PASS" not in lines:
    fail(f"unknown after reset: {' '.join(bad)}")
print(f"PASS no control output unknown after reset, {CONTROLS} outputs")
