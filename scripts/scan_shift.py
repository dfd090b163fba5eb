#!/usr/bin/env python3
import argparse
import os
import re

from netlist_sim import fail, kit_models, rvt_netlist, simulate, MACRO_MODELS

CHAINS = 19

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain report of the flow")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True)
args = parser.parse_args()

# CHAIN REPORT
if not os.path.isfile(args.chains):
    fail(f"no chain report {args.chains}")
lengths = {}
with open(args.chains) as report:
    for line in report:
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) (\w+) (\d+) \S+ \S+$", line.strip())
        if not match:
            fail(f"unreadable line in {args.chains}: {line.strip()}")
        lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(CHAINS)):
    fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

# NETLIST
os.makedirs(args.out, exist_ok=True)
netlist = os.path.join(args.out, "netlist.v")
text = rvt_netlist(args.netlist, netlist)
# Spare flops (spare_*) are in no chain.
flops = re.findall(r"^\s*SDFH\w+\s+(\S+)", text, re.MULTILINE)
spares = [name for name in flops if name.startswith("spare_")]
scan_flops = len(flops) - len(spares)
if scan_flops != sum(lengths.values()):
    fail(f"the netlist has {scan_flops} scan flops and the chains {sum(lengths.values())}")
if spares:
    print(f"{len(spares)} spare scan flops are left out of the chains")

# SHIFT
lengths_file = os.path.join(args.out, "lengths.hex")
with open(lengths_file, "w") as output:
    output.writelines(f"{lengths[chain]:x}\n" for chain in range(CHAINS))
lines, _ = simulate(args.simulator, ["tests/scan_shift_tb.sv", netlist, *MACRO_MODELS, *kit_models()], "scan_shift_tb",
                 [f"+lengths={os.path.abspath(lengths_file)}"], args.out)

results = {}
for line in lines:
    match = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) failures (\d+)$", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
for chain in range(CHAINS):
    if chain not in results:
        fail(f"no result for chain {chain}")
    length, checked, failures = results[chain]
    print(f"chain {chain:2d}  {length:4d} flops  {checked} bits  {failures} wrong")
if "SCAN PASS" not in lines or any(result[2] for result in results.values()):
    fail("scan shift")
print(f"PASS scan shift through {CHAINS} chains, {scan_flops} flops")
