import glob
import os
import re
import subprocess
import sys

MACRO_MODELS = sorted(glob.glob("macros/*.v"))
KIT_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = [f"{folder}/asap7sc7p5t_{group}_RVT_TT_201020.v" for group in KIT_GROUPS]
    models += [f"{folder}/asap7sc7p5t_SEQ_RVT_TT_220101.v", f"{folder}/empty.v"]
    for model in models:
        if not os.path.isfile(model):
            fail(f"no cell model {model}")
    return models


def rvt_netlist(netlist, output):
    # The kit has Verilog for its RVT cells only. LVT and SLVT cells share their function, so a run-time copy of the
    # netlist names the RVT modules instead.
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as source:
        text = source.read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_S?L\b", r"\1_R", text)
    with open(output, "w") as target:
        target.write(text)
    return text


def simulate(simulator, files, top, plusargs, folder, stop_on_error=True):
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as output:
        output.writelines(os.path.abspath(name) + "\n" for name in files)
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as output:
        result = subprocess.run([*simulator.split(), file_list, top, *plusargs], stdout=output,
                                stderr=subprocess.STDOUT)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 and stop_on_error:
        fail(f"the simulator exited with {result.returncode}, see {log}")
    return lines, result.returncode
