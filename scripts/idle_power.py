#!/usr/bin/env python3
import argparse
import os
import re
import subprocess

from netlist_sim import fail, kit_models, rvt_netlist, simulate, MACRO_MODELS

RATIO_LIMIT_PCT = 15.0
RUNS = ["idle", "workload"]
BENCH = ["tb/l2_slice_model_pkg.sv", "tb/l2_slice_tb.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", help="typical-corner parasitics, or none for placement estimates")
parser.add_argument("--spef-slow", help="slow-corner parasitics, or none for placement estimates")
parser.add_argument("--corners", nargs="+", default=["typical", "slow"], choices=["typical", "slow"])
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period-ns", default="1.25")
parser.add_argument("--idle-args", help="file of plusargs for the idle run, in place of +test=idle")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
netlist = os.path.join(args.out, "netlist.v")
rvt_netlist(args.netlist, netlist)
files = [*BENCH, netlist, *MACRO_MODELS, *kit_models(), "tests/power_window.sv"]
tops = "l2_slice_tb power_window"

# Start the netlist from random values rather than X, as sign-off's netlist runs do, because an unknown toggle
# carries no power.
os.environ["SIMULATION_RANDOM_START"] = "l2_slice:1"

# WINDOWS AND ACTIVITY
run_args = {run: [f"+test={run}"] for run in RUNS}
if args.idle_args:
    with open(args.idle_args) as source:
        run_args["idle"] = source.read().split()

vcds = {}
for run in RUNS:
    plusargs = [*run_args[run], f"+period_ns={args.period_ns}"]
    lines, _ = simulate(args.simulator, files, tops, plusargs, os.path.join(args.out, run))
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", "\n".join(lines), re.MULTILINE))
    if "BENCH PASS" not in lines:
        fail(f"the {run} run does not pass on the netlist, see {args.out}/{run}/simulation.log")
    try:
        start, end = int(figures[f"{run}_start_ns"]), int(figures[f"{run}_end_ns"])
    except KeyError as missing:
        fail(f"the {run} run prints no FIGURE {missing.args[0]}")
    if end <= start:
        fail(f"the {run} window {start} to {end} ns is empty")

    vcds[run] = os.path.abspath(os.path.join(args.out, f"{run}.vcd"))
    plusargs += [f"+vcd={vcds[run]}", f"+from_ns={start}", f"+to_ns={end}"]
    lines, _ = simulate(args.simulator, files, tops, plusargs, os.path.join(args.out, f"{run}_window"))
    if f"POWER WINDOW {start} {end}" not in lines:
        fail(f"no activity written for the {run} window")
    print(f"{run:9s} window {start} to {end} ns")

# POWER
# The ratio holds at both corners, since the zonal module's thermal budget binds when it is hot, and SS is the kit's
# only corner at 100 C. Each session reads a large VCD, which takes minutes, so the four run side by side.
TAGS = {"typical": "TT", "slow": "SS"}
spefs = {"typical": args.spef, "slow": args.spef_slow}
sessions = {}
for corner in args.corners:
    for run in RUNS:
        key = (corner, run)
        leakage = os.path.join(args.out, f"{TAGS[corner]}_{run}_leakage.txt")
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE="func", CHECK_DEF=args.def_file,
                           CHECK_PARASITICS="extracted" if spefs[corner] else "estimated",
                           CHECK_VCD=vcds[run], CHECK_SCOPE="l2_slice_tb/dut", CHECK_LEAKAGE_OUT=leakage)
        environment[f"CHECK_SPEF_{corner}"] = spefs[corner] or ""
        log = open(os.path.join(args.out, f"{TAGS[corner]}_{run}_power.log"), "w")
        sessions[key] = (subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/power.tcl"],
                                          env=environment, stdout=log, stderr=subprocess.STDOUT), log, leakage)

power = {}
leakage = {}
for (corner, run), (session, log, leakage_file) in sessions.items():
    session.wait()
    log.close()
    with open(log.name) as source:
        text = source.read()
    if session.returncode != 0:
        fail(f"the {corner} {run} power session stopped, see {log.name}")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.MULTILINE)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    result = re.search(r"^POWER standard_cells (\S+) macros (\S+) W$", text, re.MULTILINE)
    leaking = re.search(r"^LEAKAGE standard_cells (\S+) W$", text, re.MULTILINE)
    parasitics = re.search(r"^CORNER .* PARASITICS (.*)$", text, re.MULTILINE)
    if not (annotated and missing and result and leaking and parasitics) or not os.path.isfile(leakage_file):
        fail(f"unreadable power session {log.name}")
    share = 100.0 * int(missing.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    if share > 5.0:
        fail(f"{share:.1f}% of the pins have no activity in the {run} window")
    power[corner, run] = float(result.group(1))
    leakage[corner, run] = float(leaking.group(1))
    print(f"{TAGS[corner]} {run:9s} standard cells {1e3 * power[corner, run]:.3f} mW "
          f"(leakage {1e3 * leakage[corner, run]:.3f} mW), macros {1e3 * float(result.group(2)):.3f} mW "
          f"(estimate: abstract macros, parasitics {parasitics.group(1)})")

# LEAKAGE BY IMPLANT
figures = open(os.path.join(args.out, "figures.txt"), "w")
for (corner, run), leakage_file in ((key, value[2]) for key, value in sessions.items()):
    implants = {}
    with open(leakage_file) as source:
        for line in source:
            name, master, watts = line.split()
            implant = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            implant = implant.group(1) if implant else "other"
            implants[implant] = implants.get(implant, 0.0) + float(watts)
    total = sum(implants.values())
    if abs(total - leakage[corner, run]) > 0.01 * leakage[corner, run]:
        fail(f"the {corner} {run} leakage of the cells, {1e3 * total:.3f} mW, is not the report's "
             f"{1e3 * leakage[corner, run]:.3f} mW")
    tag = TAGS[corner]
    print(f"LEAKAGE {tag} {run} {1e3 * total:.3f} mW: " +
          ", ".join(f"{implant} {1e3 * implants.get(implant, 0.0):.3f}" for implant in ("SL", "L", "R")))
    figures.write(f"power_{tag}_{run}_mw {1e3 * power[corner, run]:.4f}\n")
    figures.write(f"leakage_{tag}_{run}_mw {1e3 * total:.4f}\n")
    for implant in sorted(implants):
        figures.write(f"leakage_{tag}_{run}_{implant}_mw {1e3 * implants[implant]:.4f}\n")

# RATIO
failures = []
for corner in args.corners:
    ratio = 100.0 * power[corner, "idle"] / power[corner, "workload"]
    figures.write(f"idle_ratio_{TAGS[corner]}_pct {ratio:.2f}\n")
    print(f"IDLE_RATIO {TAGS[corner]} {ratio:.1f}% (limit {RATIO_LIMIT_PCT:.0f}%, estimate)")
    if ratio > RATIO_LIMIT_PCT:
        failures.append(f"idle standard-cell power at {TAGS[corner]} is {ratio:.1f}% of the workload's")
figures.close()
if failures:
    fail("; ".join(failures))
print("PASS idle power ratio at " + " and ".join(TAGS[corner] for corner in args.corners))
