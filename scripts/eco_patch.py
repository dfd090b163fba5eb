#!/usr/bin/env python3
"""Functional patch between a routed database and a resynthesized netlist."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="dump of the routed database")
parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--patterns", type=int, default=16384, help="random patterns a simulation")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--prefix", default="eco12_", help="prefix of the new cells and nets")
parser.add_argument("--clock-gate", required=True, help="gate of the branch that the new registers join")
parser.add_argument("--tcl", required=True, help="edits for the layout script")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CELL FUNCTIONS
# Each output pin's Liberty function becomes a Python expression over whole words of patterns.
functions = {}
directions = defaultdict(dict)
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        cell = pin = None
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                text = match.group(1)
                if "!(" in text or re.search(r"[^\w\s!*+()^]", text):
                    fail(f"unparsed function {text} of {cell}/{pin}")
                expression = re.sub(r"!(\w+)", r"(MASK ^ \1)", text).replace("*", "&").replace("+", "|")
                if expression.strip() == "1":
                    expression = "MASK"
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")


def kind(master):
    if master.startswith(("DFFHQN", "SDFH")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fake"):
        return "macro"
    return "logic"


# DUMPS
def read_dump(path):
    ports = {}
    insts = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3], (int(fields[4]), int(fields[5])))
            elif fields[0] == "inst":
                current = {"master": fields[2], "at": (int(fields[3]), int(fields[4])), "pins": {}}
                insts[fields[1]] = current
            elif fields[0] == "pin":
                current["pins"][fields[1]] = (fields[2], fields[3])
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    return ports, insts


class Design:
    def __init__(self, path):
        self.ports, self.insts = read_dump(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.insts.items():
            for pin, (direction, net) in inst["pins"].items():
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net, _) in self.ports.items():
            if direction == "INPUT" and net:
                self.driver[net] = ("", name)
            elif net:
                self.loads[net].append(("", name))
        self.registers = {register_name(name): name for name, inst in self.insts.items()
                          if kind(inst["master"]) == "flop"}


def register_name(inst):
    return inst.split("$")[0]


old = Design(args.old)
new = Design(args.new)

# LEAVES
# Ports, register states and macro outputs get the same random words in both designs. Segments of the word are drawn
# with a leaning towards 0 or 1, so that wide conditions (an address compare, a full counter) occur too.
WIDTH = args.patterns
MASK = (1 << WIDTH) - 1
random.seed(args.seed)
leaning = [0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.75, 0.25]
segment = WIDTH // len(leaning)
leaf_words = {}


def leaf(key):
    if key not in leaf_words:
        word = 0
        for index, probability in enumerate(leaning):
            bits = 0
            for position in range(segment):
                if random.random() < probability:
                    bits |= 1 << position
            word |= bits << (index * segment)
        leaf_words[key] = word
    return leaf_words[key]


CLOCK = "clock"
HELD_LOW = {"scan_en"}
CLOCK_PORTS = {"clk", "ring_clk"}


def simulate(design):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in design.driver:
                values[current] = 0
                stack.pop()
                continue
            inst_name, pin = design.driver[current]
            if inst_name == "":
                if pin in HELD_LOW:
                    values[current] = 0
                elif pin in CLOCK_PORTS:
                    values[current] = CLOCK
                else:
                    values[current] = leaf(("port", pin))
                stack.pop()
                continue
            inst = design.insts[inst_name]
            master = inst["master"]
            role = kind(master)
            if role == "flop":
                values[current] = MASK ^ leaf(("register", register_name(inst_name)))
                stack.pop()
                continue
            if role == "macro":
                values[current] = leaf(("macro", inst_name, pin))
                stack.pop()
                continue
            if role == "gate":
                values[current] = CLOCK
                stack.pop()
                continue
            inputs = {p: n for p, (d, n) in inst["pins"].items() if d != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            operands = {p: values[n] for p, n in inputs.items()}
            for output_pin, (direction, output_net) in inst["pins"].items():
                if direction != "OUTPUT":
                    continue
                if any(v == CLOCK for v in operands.values()):
                    values[output_net] = CLOCK
                    continue
                function = functions.get((master, output_pin))
                if function is None:
                    fail(f"no function for {master}/{output_pin}")
                environment = {"MASK": MASK}
                for p in directions[master]:
                    if directions[master][p] == "input":
                        environment[p] = operands.get(p, 0)
                values[output_net] = eval(function, environment) & MASK
        return values[net]

    for net in list(design.driver):
        value(net)
    for net in design.loads:
        value(net)
    return values


old_values = simulate(old)
new_values = simulate(new)

# OLD NETS BY FUNCTION
# Every net of the database with a function other than a constant or a clock, with the place of its driver.
def driver_place(design, net):
    inst_name, pin = design.driver[net]
    if inst_name == "":
        return design.ports[pin][2]
    return design.insts[inst_name]["at"]


by_function = defaultdict(list)
for net, word in old_values.items():
    if word == CLOCK or word == 0 or word == MASK or net not in old.driver:
        continue
    by_function[word].append(net)


# STRUCTURAL SUPPORT
# Random patterns rarely make a tag compare true, so two nets can agree on every pattern and still differ. A net of
# the new netlist is therefore taken from the database only where the old net also reads exactly the same registers,
# ports and macro outputs, and a net that never changes in the patterns is a constant only if it reads none of them.
support_index = {}


def support(design, net, memo):
    if net in memo:
        return memo[net]
    driver = design.driver.get(net)
    bits = 0
    if driver and driver[0] == "":
        if driver[1] not in HELD_LOW and driver[1] not in CLOCK_PORTS:
            bits = 1 << support_index.setdefault(("port", driver[1]), len(support_index))
    elif driver:
        inst = design.insts[driver[0]]
        role = kind(inst["master"])
        if role == "flop":
            key = ("register", register_name(driver[0]))
            bits = 1 << support_index.setdefault(key, len(support_index))
        elif role == "macro":
            bits = 1 << support_index.setdefault(("macro", driver[0], driver[1]), len(support_index))
        elif role == "logic":
            memo[net] = 0
            for direction, input_net in inst["pins"].values():
                if direction != "OUTPUT":
                    bits |= support(design, input_net, memo)
    memo[net] = bits
    return bits


old_support = {}
new_support = {}


match_memo = {}


def matches(net):
    """How a net of the new netlist is found in the database: const, same or inverted, with the candidates."""
    if net in match_memo:
        return match_memo[net]
    word = new_values.get(net)
    match_memo[net] = None, []
    if word not in (None, CLOCK):
        wanted = support(new, net, new_support)
        if word in (0, MASK):
            match_memo[net] = ("const", []) if wanted == 0 else (None, [])
        else:
            for how, key in (("same", word), ("inverted", MASK ^ word)):
                candidates = [n for n in by_function.get(key, []) if support(old, n, old_support) == wanted]
                if candidates:
                    match_memo[net] = how, candidates
                    break
    return match_memo[net]


# CHANGED REGISTERS
def d_net(design, inst_name):
    return design.insts[inst_name]["pins"].get("D", ("", ""))[1]


added = sorted(name for name in new.registers if name not in old.registers)
removed = sorted(name for name in old.registers if name not in new.registers)
changed = []
for name, new_inst in new.registers.items():
    if name not in old.registers:
        continue
    old_word = old_values.get(d_net(old, old.registers[name]))
    new_word = new_values.get(d_net(new, new_inst))
    if old_word != new_word:
        changed.append(name)
changed.sort()
if removed:
    fail(f"registers missing from the new netlist: {' '.join(removed[:10])}")

# Outputs and macro inputs must keep their functions: this patch copies register cones only.
for name, (direction, net, _) in new.ports.items():
    if direction == "OUTPUT" and new_values.get(net) != old_values.get(old.ports.get(name, ("", "", None))[1]):
        if not name.startswith("scan_out"):
            fail(f"output {name} changes function, which this patch does not handle")
for name, inst in new.insts.items():
    if kind(inst["master"]) != "macro":
        continue
    for pin, (direction, net) in inst["pins"].items():
        if direction == "INPUT" and "clk" not in pin:
            old_net = old.insts[name]["pins"][pin][1]
            if new_values.get(net) != old_values.get(old_net):
                fail(f"macro input {name}/{pin} changes function, which this patch does not handle")

# CONE COPY
# A net of the new netlist is taken from the database where a net there has its function or the complement; otherwise
# its driver is copied and its inputs are looked up in turn.
new_flops = {new.registers[name]: name for name in added}
sys.setrecursionlimit(100000)


# A changed register whose new function only adds cases to its old one (or only removes some) keeps its old input
# logic: one OR (or AND) gate joins it with the smallest net of the new cone that supplies the difference.
def cone_cost(net, seen):
    if net in seen:
        return 0
    seen.add(net)
    word = new_values.get(net)
    driver = new.driver.get(net)
    if word == CLOCK or not driver or driver[0] == "" or driver[0] in new_flops:
        return 0
    if matches(net)[0]:
        return 0
    if kind(new.insts[driver[0]]["master"]) != "logic":
        return 10 ** 6
    return 1 + sum(cone_cost(input_net, seen) for direction, input_net in new.insts[driver[0]]["pins"].values()
                   if direction != "OUTPUT")


def difference_net(new_word, old_word, start):
    if old_word & ~new_word & MASK == 0:
        joins = lambda word: word & ~new_word & MASK == 0 and word | old_word == new_word
        gate = "OR2x2_ASAP7_75t_R"
    elif new_word & ~old_word & MASK == 0:
        joins = lambda word: ~word & new_word & MASK == 0 and word & old_word == new_word
        gate = "AND2x2_ASAP7_75t_R"
    else:
        return None
    best = None
    level = [start]
    seen = set()
    for depth in range(8):
        following = []
        for net in level:
            if net in seen or new_values.get(net) in (None, CLOCK):
                continue
            seen.add(net)
            if joins(new_values[net]):
                cost = cone_cost(net, set())
                if best is None or cost < best[0]:
                    best = (cost, net)
            driver = new.driver.get(net)
            if driver and driver[0] in new.insts and kind(new.insts[driver[0]]["master"]) == "logic":
                following += [n for d, n in new.insts[driver[0]]["pins"].values() if d != "OUTPUT"]
        level = following
    return (gate, best[1]) if best else None


joined = {}
sinks = []
for name in changed:
    register = old.registers[name]
    new_d = d_net(new, new.registers[name])
    found = difference_net(new_values[new_d], old_values[d_net(old, register)], new_d)
    if found:
        joined[name] = found
        sinks.append((register, found[1]))
    else:
        sinks.append((register, new_d))
sinks += [(new.registers[name], d_net(new, new.registers[name])) for name in added]

# CLOCK ENABLES
# A new register that synthesis put behind a gate of its own joins the branch of that gate's clock instead, and its
# enable becomes a hold loop at its input: D = enable ? data : Q.
enables = {}
for name in added:
    inst_name = new.registers[name]
    clock_net = new.insts[inst_name]["pins"]["CLK"][1]
    gate = new.driver.get(clock_net, ("", ""))[0]
    if gate == args.clock_gate:
        continue
    if gate in new.insts and kind(new.insts[gate]["master"]) == "gate" \
            and new.driver.get(new.insts[gate]["pins"]["CLK"][1], ("", ""))[0] == args.clock_gate:
        enables[inst_name] = new.insts[gate]["pins"]["ENA"][1]
        sinks.append((inst_name, enables[inst_name]))
    else:
        fail(f"new register {inst_name} is clocked by {gate or clock_net}, not on the branch of {args.clock_gate}")

copied = {}
leaves = {}


def visit(net, user):
    word = new_values.get(net)
    driver = new.driver.get(net)
    if word == CLOCK:
        fail(f"net {net} of a data cone is a clock")
    if driver and driver[0] in new_flops:
        return
    if matches(net)[0]:
        leaves.setdefault(net, set()).add(user)
        return
    if not driver or driver[0] == "":
        fail(f"net {net} has no function in the database and no cell to copy")
    inst_name = driver[0]
    inst = new.insts[inst_name]
    if kind(inst["master"]) != "logic":
        fail(f"net {net} comes from {inst_name} ({inst['master']}), which the patch cannot copy")
    first = inst_name not in copied
    copied.setdefault(inst_name, set()).add(user)
    if first:
        for direction, input_net in inst["pins"].values():
            if direction != "OUTPUT":
                visit(input_net, inst_name)


for register, net in sinks:
    visit(net, register)

# PLACES
# A copied cell is placed at the mean place of the registers downstream of it. A new register stands among the
# sources of its input cone instead, because that side carries the pipeline's late signals: at the mean over the
# cone's inputs of the mean place of the nets that carry each. Of the nets that carry a function, the one whose
# driver lies nearest to its users is then taken.
places = {}


def mean(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def cone_inputs(net, seen):
    if net in seen:
        return []
    seen.add(net)
    if net in leaves:
        how, candidates = matches(net)
        if how == "const":
            return []
        return [mean([driver_place(old, candidate) for candidate in candidates])]
    driver = new.driver.get(net)
    if not driver or driver[0] not in copied:
        return []
    points = []
    for direction, input_net in new.insts[driver[0]]["pins"].values():
        if direction != "OUTPUT":
            points += cone_inputs(input_net, seen)
    return points


for inst_name in new_flops:
    points = cone_inputs(d_net(new, inst_name), set())
    if inst_name in enables:
        points += cone_inputs(enables[inst_name], set())
    if not points:
        fail(f"no input of {inst_name} to place it by")
    places[inst_name] = mean(points)


def place(inst_name, trail=()):
    if inst_name in places:
        return places[inst_name]
    if inst_name not in copied and inst_name not in new_flops:
        places[inst_name] = old.insts[inst_name]["at"]
        return places[inst_name]
    if inst_name in trail:
        return None
    points = [place(user, trail + (inst_name,)) for user in copied.get(inst_name, ())]
    points = [point for point in points if point]
    if not points:
        return None
    places[inst_name] = mean(points)
    return places[inst_name]


for inst_name in list(copied) + list(new_flops):
    if place(inst_name) is None:
        fail(f"no register downstream of {inst_name} to place it by")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


edits = []
resolved = {}
inverters = {}
ties = {}
counter = [0]


def new_net():
    counter[0] += 1
    return f"{args.prefix}n{counter[0]}"


for net, users in sorted(leaves.items()):
    target = mean([place(user) for user in users])
    word = new_values[net]
    how, candidates = matches(net)
    if how == "const":
        value = 1 if word == MASK else 0
        if value not in ties:
            ties[value] = new_net()
            edits.append(("inst", f"{args.prefix}tie{value}", "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R",
                          {"H" if value else "L": ties[value]}, target))
        resolved[net] = ties[value]
    elif how == "same":
        resolved[net] = min(candidates, key=lambda n: (distance(driver_place(old, n), target), n))
    else:
        source = min(candidates, key=lambda n: (distance(driver_place(old, n), target), n))
        if source not in inverters:
            inverters[source] = new_net()
            edits.append(("inst", f"{args.prefix}inv{len(inverters)}", "INVx2_ASAP7_75t_R",
                          {"A": source, "Y": inverters[source]}, target))
        resolved[net] = inverters[source]

flop_outputs = {}
for index, inst_name in enumerate(sorted(new_flops)):
    flop_outputs[inst_name] = f"{args.prefix}q{index}"
for inst_name in copied:
    for direction, net in new.insts[inst_name]["pins"].values():
        if direction == "OUTPUT":
            resolved[net] = new_net()


def connection(net):
    driver = new.driver.get(net)
    if driver and driver[0] in new_flops:
        return flop_outputs[driver[0]]
    return resolved[net]


for inst_name in sorted(copied):
    inst = new.insts[inst_name]
    pins = {pin: connection(net) for pin, (direction, net) in inst["pins"].items()}
    edits.append(("inst", f"{args.prefix}{inst_name.strip(chr(92))}", inst["master"], pins, places[inst_name]))

# New flops take the scan twin of their drive and threshold; clock, scan enable and scan input are the layout
# script's to connect.
for inst_name in sorted(new_flops):
    match = re.match(r"DFFHQNx([12])_ASAP7_75t_(R|L|SL)$", new.insts[inst_name]["master"])
    if not match:
        fail(f"new register {inst_name} is a {new.insts[inst_name]['master']}, which has no scan twin")
    master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    data = connection(d_net(new, inst_name))
    if inst_name in enables:
        enable = connection(enables[inst_name])
        held = new_net()
        loaded = new_net()
        edits.append(("inst", f"{args.prefix}hold{len(edits)}", "NOR2x1_ASAP7_75t_R",
                      {"A": enable, "B": flop_outputs[inst_name], "Y": held}, places[inst_name]))
        edits.append(("inst", f"{args.prefix}load{len(edits)}", "AO21x1_ASAP7_75t_R",
                      {"A1": enable, "A2": data, "B": held, "Y": loaded}, places[inst_name]))
        data = loaded
    edits.append(("flop", inst_name, master, {"D": data, "QN": flop_outputs[inst_name]}, places[inst_name]))
for index, name in enumerate(changed):
    register = old.registers[name]
    if name in joined:
        gate, net = joined[name]
        output = new_net()
        edits.append(("inst", f"{args.prefix}join{index}", gate, {"A": d_net(old, register), "B": connection(net),
                                                                  "Y": output}, old.insts[register]["at"]))
        edits.append(("reconnect", register, "D", output, None))
    else:
        edits.append(("reconnect", register, "D", connection(d_net(new, new.registers[name])), None))

# DEAD CELLS
# The old D nets of the changed registers lose a load each. Cells whose outputs are then all unread go, and so on up
# their cones.
dropped_loads = defaultdict(int)
for name in changed:
    dropped_loads[d_net(old, old.registers[name])] += 1
for pins in [edit[3] for edit in edits if edit[0] in ("inst", "flop")]:
    for pin, net in pins.items():
        if net in old.driver:
            dropped_loads[net] -= 1
dead = set()
queue = list(dropped_loads)
while queue:
    net = queue.pop()
    live_loads = [load for load in old.loads[net] if load[0] not in dead]
    if len(live_loads) > dropped_loads.get(net, 0) or any(load[0] == "" for load in live_loads):
        continue
    driver = old.driver.get(net)
    if not driver or driver[0] == "" or driver[0] in dead:
        continue
    inst = old.insts[driver[0]]
    if kind(inst["master"]) != "logic" or inst["master"].startswith("TIE"):
        continue
    outputs = [n for d, n in inst["pins"].values() if d == "OUTPUT"]
    if any([load for load in old.loads[o] if load[0] not in dead and o != net] for o in outputs):
        continue
    dead.add(driver[0])
    for direction, input_net in inst["pins"].values():
        if direction != "OUTPUT":
            queue.append(input_net)
for inst_name in sorted(dead):
    edits.append(("remove", inst_name, "", {}, None))


# OUTPUT
def quote(text):
    return "{" + text + "}"


with open(args.tcl, "w") as file:
    for action, name, master, pins, at in edits:
        if action in ("inst", "flop"):
            connections = " ".join(f"{pin} {quote(net)}" for pin, net in pins.items())
            file.write(f"eco_{action} {quote(name)} {master} {{{connections}}} {at[0]} {at[1]}\n")
        elif action == "reconnect":
            file.write(f"eco_reconnect {quote(name)} {master} {quote(pins)}\n")
        else:
            file.write(f"eco_remove {quote(name)}\n")

with open(args.report, "w") as file:
    file.write(f"patterns {WIDTH}, seed {args.seed}\n")
    file.write(f"registers added {len(added)}: {' '.join(added)}\n")
    file.write(f"registers whose gate becomes a hold loop {len(enables)}\n")
    file.write(f"registers changed {len(changed)}: {' '.join(changed)}\n")
    file.write(f"registers whose old logic is kept and joined by one gate {len(joined)}\n")
    for register, net in sinks:
        file.write(f"  cone of {register}: {cone_cost(net, set())} cells\n")
    file.write(f"cells copied {len(copied)}, inverters {len(inverters)}, ties {len(ties)}\n")
    file.write(f"cells removed {len(dead)}\n")
    masters = defaultdict(int)
    for _, _, master, _, _ in [edit for edit in edits if edit[0] in ("inst", "flop")]:
        masters[master] += 1
    for master, count in sorted(masters.items()):
        file.write(f"  {master} {count}\n")
print(open(args.report).read(), end="")
