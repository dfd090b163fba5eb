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
# Both sessions read a large VCD, which takes minutes, so they run side by side.
sessions = {}
for run in RUNS:
    environment = dict(os.environ, CHECK_CORNER="typical", CHECK_MODE="func", CHECK_DEF=args.def_file,
                       CHECK_PARASITICS="extracted" if args.spef else "estimated", CHECK_SPEF_typical=args.spef or "", CHECK_VCD=vcds[run], CHECK_SCOPE="l2_slice_tb/dut")
    log = open(os.path.join(args.out, f"{run}_power.log"), "w")
    sessions[run] = (subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/power.tcl"],
                                      env=environment, stdout=log, stderr=subprocess.STDOUT), log)

power = {}
for run, (session, log) in sessions.items():
    session.wait()
    log.close()
    with open(log.name) as source:
        text = source.read()
    if session.returncode != 0:
        fail(f"the {run} power session stopped, see {log.name}")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.MULTILINE)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    result = re.search(r"^POWER standard_cells (\S+) macros (\S+) W$", text, re.MULTILINE)
    parasitics = re.search(r"^CORNER .* PARASITICS (.*)$", text, re.MULTILINE)
    if not (annotated and missing and result and parasitics):
        fail(f"unreadable power session {log.name}")
    share = 100.0 * int(missing.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    if share > 5.0:
        fail(f"{share:.1f}% of the pins have no activity in the {run} window")
    power[run] = float(result.group(1))
    print(f"{run:9s} standard cells {1e3 * power[run]:.3f} mW, macros {1e3 * float(result.group(2)):.3f} mW "
          f"(estimate: abstract macros, parasitics {parasitics.group(1)})")

ratio = 100.0 * power["idle"] / power["workload"]
print(f"IDLE_RATIO {ratio:.1f}% (limit {RATIO_LIMIT_PCT:.0f}%, estimate)")
if ratio > RATIO_LIMIT_PCT:
    fail(f"idle standard-cell power is {ratio:.1f}% of the workload's")
print("PASS idle power ratio")
