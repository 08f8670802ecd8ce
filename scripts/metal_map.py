#!/usr/bin/env python3
import argparse
import copy
import json
import math
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as patch_tools  # noqa: E402

MAX_FANOUT = 8
SPARE = re.compile(r"spare_(\d+)_(inv_2|nand2_1|nor2_1|a21oi_1|o21ai_1|mux2_1|xor2_1|buf_4)_(\d+)$")

FUNCTIONS = {
    "nand2": lambda v, m: m ^ (v[0] & v[1]),
    "nor2": lambda v, m: m ^ (v[0] | v[1]),
    "inv": lambda v, m: m ^ v[0],
    "buf": lambda v, m: v[0],
    "and2": lambda v, m: v[0] & v[1],
    "andn2": lambda v, m: v[0] & (m ^ v[1]),
    "xor2": lambda v, m: v[0] ^ v[1],
    "mux2": lambda v, m: (v[0] & (m ^ v[2])) | (v[1] & v[2]),
    "aoi21": lambda v, m: m ^ ((v[0] & v[1]) | v[2]),
    "oai21": lambda v, m: m ^ ((v[0] | v[1]) & v[2]),
}
INPUT_COUNT = {"nand2": 2, "nor2": 2, "inv": 1, "buf": 1, "and2": 2, "andn2": 2, "xor2": 2, "mux2": 3,
               "aoi21": 3, "oai21": 3}

# each gate on the spare masters: input pin -> argument index, or "low" for an
# input that stays on its own cluster's tielo
IMPLEMENTATIONS = {
    "nand2": [("sg13g2_nand2_1", {"A": 0, "B": 1}), ("sg13g2_a21oi_1", {"A1": 0, "A2": 1, "B1": "low"})],
    "nor2": [("sg13g2_nor2_1", {"A": 0, "B": 1})],
    "inv": [("sg13g2_inv_2", {"A": 0}), ("sg13g2_nor2_1", {"A": 0, "B": "low"}),
            ("sg13g2_a21oi_1", {"A1": "low", "A2": "low", "B1": 0})],
    "buf": [("sg13g2_buf_4", {"A": 0}), ("sg13g2_mux2_1", {"A0": 0, "A1": "low", "S": "low"}),
            ("sg13g2_xor2_1", {"A": 0, "B": "low"})],
    "and2": [("sg13g2_mux2_1", {"A0": "low", "A1": 0, "S": 1})],
    "andn2": [("sg13g2_mux2_1", {"A0": 0, "A1": "low", "S": 1})],
    "xor2": [("sg13g2_xor2_1", {"A": 0, "B": 1})],
    "mux2": [("sg13g2_mux2_1", {"A0": 0, "A1": 1, "S": 2})],
    "aoi21": [("sg13g2_a21oi_1", {"A1": 0, "A2": 1, "B1": 2})],
    "oai21": [("sg13g2_o21ai_1", {"A1": 0, "A2": 1, "B1": 2})],
}
# wire a spare output drives before its slow-corner slew nears the library's
# limit of 1.5 ns, and what an existing net may grow by, from the extracted
# slews of a trial of this change: a nor4_1 with 600 um added reached 2.9 ns,
# a nor2_1 with 1,000 um 1.9 ns, while register outputs with 580 um passed
REACH = {"sg13g2_nor2_1": 500, "sg13g2_a21oi_1": 400, "sg13g2_o21ai_1": 400, "sg13g2_nand2_1": 600,
         "sg13g2_inv_2": 900, "sg13g2_mux2_1": 800, "sg13g2_xor2_1": 800, "sg13g2_buf_4": 2000}
EXTENSION = 500
WEAK_EXTENSION = 250
WEAK = re.compile(r"sg13g2_(nor[34]|nand[34]|o21ai|a21oi|a22oi|a221oi|o22ai|a21o|nor2b?)_1$")
OVERREACH = 5.0
# an input left on its spare tie is a functional tie load once the spare is used
TIE_REACH = 38.0
OUTPUT_PIN = {"sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_inv_2": "Y", "sg13g2_a21oi_1": "Y",
              "sg13g2_o21ai_1": "Y", "sg13g2_mux2_1": "X", "sg13g2_xor2_1": "X", "sg13g2_buf_4": "X"}

# ways to build each kind of edit; X is the endpoint's old net, $a $b the
# terms, $s the select or term node and $s_n its complement
TEMPLATES = {
    "or_and": {
        "mux": [("n", "nand2", ["$a", "$b"]), ("p", "inv", ["n"]), ("y", "mux2", ["X", "p", "$s"])],
        "mux_and": [("p", "and2", ["$a", "$b"]), ("y", "mux2", ["X", "p", "$s"])],
        "mux_select": [("p", "and2", ["$a", "$s"]), ("y", "mux2", ["X", "$b", "p"])],
        "xor": [("n", "nand2", ["$a", "$b"]), ("t", "nor2", ["n", "$s_n"]), ("y", "xor2", ["X", "t"])],
        "oai": [("n", "nand2", ["$a", "$b"]), ("x", "inv", ["X"]), ("y", "oai21", ["n", "$s_n", "x"])],
        "nor": [("n", "nand2", ["$a", "$b"]), ("t", "nor2", ["n", "$s_n"]), ("z", "nor2", ["X", "t"]),
                ("y", "inv", ["z"])],
        "aoi": [("n", "nand2", ["$a", "$b"]), ("p", "inv", ["n"]), ("z", "aoi21", ["p", "$s", "X"]),
                ("y", "inv", ["z"])],
    },
    "or": {
        "xor": [("y", "xor2", ["X", "$s"])],
        "oai": [("x", "inv", ["X"]), ("y", "oai21", ["$s_n", "low", "x"])],
        "nand": [("x", "inv", ["X"]), ("y", "nand2", ["x", "$s_n"])],
        "nor": [("z", "nor2", ["X", "$s"]), ("y", "inv", ["z"])],
    },
    "and_not": {
        "mux": [("y", "andn2", ["X", "$s"])],
        "xor": [("y", "xor2", ["X", "$s"])],
        "nor": [("x", "inv", ["X"]), ("y", "nor2", ["x", "$s"])],
    },
}


def plain(name):
    return name.replace("\\", "")


# layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master = plain(match.group(1)), match.group(2)
        width, height = sizes.get(master, (0.0, 0.0))
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name] = (x + width / 2, y + height / 2)
        masters[name] = master
    ports = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            ports[plain(name.group(1))] = (int(place.group(1)) / units, int(place.group(2)) / units)
    layers = {}
    names = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n\s+- ", section)[1:]:
        name = plain(entry.split()[0])
        names[name] = entry.split()[0]
        layers[name] = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)))
    return places, masters, ports, layers, names


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# the change

class Change:
    def __init__(self, path):
        self.signals = {}
        self.nodes = {}
        self.edits = []
        self.ties = []
        for number, line in enumerate(open(path), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                if words[0] == "signal" and words[2] == "=":
                    literals = [word for word in " ".join(words[3:]).replace("&", " ").split()]
                    self.signals[words[1]] = literals
                elif words[0] == "node" and words[2] == "=":
                    match = re.fullmatch(r"(\w+)\((.*)\)", "".join(words[3:]))
                    gate, arguments = match.group(1), match.group(2).split(",")
                    if gate not in FUNCTIONS or len(arguments) != INPUT_COUNT[gate]:
                        raise ValueError(f"bad gate {gate}")
                    self.nodes[words[1]] = (gate, arguments)
                elif words[0] == "edit" and words[1] in TEMPLATES:
                    self.edits.append((words[1], words[2], words[3:]))
                elif words[0] == "tie" and words[2] in ("high", "low"):
                    self.ties.append((words[1], words[2]))
                else:
                    raise ValueError("unknown statement")
            except (ValueError, IndexError, AttributeError) as error:
                raise SystemExit(f"error: {path}:{number}: {error}: {line}")


class Mapper:
    def __init__(self, args):
        self.args = args
        self.report = []
        cells = patch_tools.read_cells(args.liberty, macro=False)
        for path in args.macro_liberty:
            cells.update(patch_tools.read_cells(path, macro=True))
        self.cells = cells
        self.holds = {"scan_en": 0, "scan_mode": 0}
        self.old = patch_tools.Design(args.old, cells, self.holds)
        self.new = patch_tools.Design(args.new, cells, self.holds)
        sizes = read_lef_sizes(args.lef)
        self.places, self.masters, self.ports, self.layers, self.def_names = read_def(args.def_file, sizes)
        self.change = Change(args.change)

    # positions

    def pin_place(self, instance, port=None):
        if instance is None:
            return self.ports[port]
        return self.places[plain(instance)]

    def net_places(self, net):
        places = []
        driver = self.old.drivers.get(net)
        if driver:
            places.append(self.pin_place(*driver) if driver[0] else self.ports.get(driver[1], (0, 0)))
        for instance, pin in self.old.loads.get(net, []):
            places.append(self.pin_place(instance) if instance else self.ports.get(pin, (0, 0)))
        return places

    # literals and signals, matched by simulation

    def literal_net(self, name):
        if name in self.old.ports:
            return self.old.port_net(name), f"port:{name}"
        for instance, (master, pins) in self.old.instances.items():
            if self.cells[master].kind == "seq" and re.fullmatch(re.escape(name) + r"\$.*", instance) and "Q" in pins:
                return pins["Q"], f"state:{instance}"
        raise SystemExit(f"error: no register or port {name}")

    def simulate(self):
        # random patterns miss wide decodes, so each signal is also driven to
        # its own value and to every single-literal change of it
        simulator = patch_tools.Simulator(self.args.patterns, self.args.seed)
        generator = random.Random(self.args.seed)
        literals = {}
        for name, items in self.change.signals.items():
            for item in items:
                literals[item.lstrip("!")] = self.literal_net(item.lstrip("!"))
        for name, items in self.change.signals.items():
            target = {literals[item.lstrip("!")][1]: 0 if item.startswith("!") else 1 for item in items}
            for flip in [None] + list(target):
                for _ in range(16):
                    vector = dict(target)
                    if flip:
                        vector[flip] ^= 1
                    for key in literals.values():
                        if key[1] not in vector:
                            vector[key[1]] = generator.getrandbits(1)
                    simulator.add_vector(vector)
        self.simulator = simulator
        self.values, _ = simulator.run(self.old)
        self.mask = simulator.mask
        self.signature = defaultdict(list)
        for net, value in self.values.items():
            self.signature[value].append(net)

    def candidates(self, name):
        inverted = name.startswith("!")
        base = name.lstrip("!")
        if base in self.change.signals:
            value = self.mask
            for item in self.change.signals[base]:
                net, _ = self.literal_net(item.lstrip("!"))
                bits = self.values[net]
                value &= (self.mask ^ bits) if item.startswith("!") else bits
        else:
            net, _ = self.literal_net(base)
            value = self.values[net]
        if inverted:
            value ^= self.mask
        nets = [net for net in self.signature.get(value, []) if net not in ("1'b0", "1'b1")]
        nets = [net for net in nets if net in self.old.drivers and not net.startswith("spare_")]
        # a port's own net runs to its pin at the die edge: take the buffered copy
        inside = [net for net in nets if self.old.drivers[net][0] is not None]
        nets = inside or nets
        if not nets:
            raise SystemExit(f"error: the routed netlist computes no net equal to {name}")
        return nets

    # the network to map

    def build(self):
        self.simulate()
        self.sources = {}
        self.nodes = {}
        self.edit_points = []
        for name, (gate, arguments) in self.change.nodes.items():
            self.nodes[name] = {"gate": gate, "inputs": [self.reference(argument) for argument in arguments],
                                "group": None}
        for index, (kind, endpoint, terms) in enumerate(self.change.edits):
            head, old_net = self.edit_point(endpoint)
            self.edit_points.append({"kind": kind, "endpoint": endpoint, "terms": terms, "head": head,
                                     "old": old_net, "place": self.pin_place(head[0]) if head[0] else self.ports[head[1]]})
        self.templates = {}

    def reference(self, argument):
        argument = argument.strip()
        if argument == "low":
            return ("low",)
        if argument == "X":
            return ("X",)
        if argument in self.change.nodes:
            return ("node", argument)
        if argument.startswith("$"):
            return ("term", argument[1:])
        key = argument
        if key not in self.sources:
            self.sources[key] = self.candidates(key)
        return ("net", key)

    def edit_point(self, endpoint):
        # in front of the buffers that drive the endpoint, so that hold buffers stay on the path
        if "/" in endpoint:
            instance, pin = endpoint.rsplit("/", 1)
            matches = [name for name in self.old.instances
                       if re.fullmatch(re.escape(instance) + r"\$.*", name) or name == instance]
            if len(matches) != 1:
                raise SystemExit(f"error: endpoint {endpoint} matches {len(matches)} instances")
            load = (matches[0], pin)
            net = self.old.instances[matches[0]][1][pin]
        else:
            load = (None, endpoint)
            net = self.old.port_net(endpoint)
        while True:
            driver = self.old.drivers.get(net)
            if not driver or driver[0] is None:
                break
            master, pins = self.old.instances[driver[0]]
            cell = self.cells[master]
            if not (cell.buffer or cell.delay) or len(self.old.loads[net]) != 1:
                break
            source = [pins[pin] for pin in cell.inputs if pin in pins][0]
            if len(self.old.loads[source]) != 1:
                load = (driver[0], [pin for pin in cell.inputs if pin in pins][0])
                net = source
                break
            load = (driver[0], [pin for pin in cell.inputs if pin in pins][0])
            net = source
        return load, net

    # stock

    def stock(self):
        stock = []
        for name, master in self.masters.items():
            match = SPARE.match(name)
            if match:
                tie = 0.0
                for pin, net in self.old.instances[name][1].items():
                    driver = self.old.drivers.get(net)
                    if driver and driver[0] and self.cells[self.old.instances[driver[0]][0]].kind == "tie":
                        tie = max(tie, distance(self.places[name], self.places[plain(driver[0])]))
                stock.append({"name": name, "master": master, "cluster": int(match.group(1)),
                              "place": self.places[name], "tie": tie})
        return stock

    # assignment

    def expand(self, choice):
        # the active gates for one choice of template per edit
        gates = {}
        for name, node in self.nodes.items():
            gates[name] = {"gate": node["gate"], "inputs": list(node["inputs"]), "edit": None}
        for index, (point, template) in enumerate(zip(self.edit_points, choice)):
            steps = TEMPLATES[point["kind"]][template]
            terms = point["terms"]
            bindings = {}
            if point["kind"] == "or_and":
                bindings = {"a": terms[0], "b": terms[1], "s": terms[2], "s_n": terms[2] + "_n"}
            else:
                bindings = {"s": terms[0], "s_n": terms[0] + "_n"}
            local = {step[0] for step in steps}
            for label, gate, arguments in steps:
                inputs = []
                for argument in arguments:
                    if argument.startswith("$"):
                        inputs.append(self.reference(bindings[argument[1:]]))
                    elif argument in local:
                        inputs.append(("node", f"e{index}_{argument}"))
                    else:
                        inputs.append(self.reference(argument))
                gates[f"e{index}_{label}"] = {"gate": gate, "inputs": inputs, "edit": index,
                                              "output": label == "y"}
        # drop gates nothing reads
        used = set()
        for name, gate in gates.items():
            if gate.get("output"):
                used.add(name)
        changed = True
        while changed:
            changed = False
            for name in list(used):
                for reference in gates[name]["inputs"]:
                    if reference[0] == "node" and reference[1] not in used:
                        used.add(reference[1])
                        changed = True
        return {name: gate for name, gate in gates.items() if name in used}

    def nets_of(self, gates, assignment):
        # driver place and load places of every net the change touches
        nets = defaultdict(lambda: {"driver": None, "loads": [], "existing": None})
        for name, gate in gates.items():
            cell = assignment[name][0]
            place = cell["place"]
            nets[("node", name)]["driver"] = place
            for reference in gate["inputs"]:
                if reference[0] == "node":
                    nets[reference]["loads"].append(place)
                elif reference[0] == "net":
                    nets[reference]["loads"].append(place)
                elif reference[0] == "X":
                    nets[("X", gate["edit"])]["loads"].append(place)
            if gate.get("output"):
                nets[("node", name)]["loads"].append(self.edit_points[gate["edit"]]["place"])
        return nets

    def source_cost(self, key, loads):
        best = None
        for net in self.sources[key]:
            places = self.source_places(net)
            cost = sum(min(distance(load, place) for place in places) for load in loads)
            if best is None or cost < best[0]:
                best = (cost, net)
        return best

    def source_places(self, net):
        if net not in self.place_cache:
            self.place_cache[net] = self.net_places(net) or [(0.0, 0.0)]
        return self.place_cache[net]

    def cost(self, gates, assignment):
        total = 0.0
        for key, net in self.nets_of(gates, assignment).items():
            loads = net["loads"]
            if key[0] == "node":
                points = [net["driver"]] + loads
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                length = max(xs) - min(xs) + max(ys) - min(ys)
                total += length + OVERREACH * max(0.0, length - REACH[assignment[key[1]][0]["master"]])
                if len(loads) > MAX_FANOUT:
                    total += 1e6 * (len(loads) - MAX_FANOUT)
                continue
            if key[0] == "net":
                places = self.source_places(self.source_cost(key[1], loads)[1])
            else:
                places = self.source_places(self.edit_points[key[1]]["old"])
            name = self.source_cost(key[1], loads)[1] if key[0] == "net" else self.edit_points[key[1]]["old"]
            limit = self.extension(name)
            for load in loads:
                reach = min(distance(load, place) for place in places)
                total += reach + OVERREACH * max(0.0, reach - limit)
        return total

    def extension(self, net):
        driver = self.old.drivers.get(net)
        if driver and driver[0] and WEAK.match(self.old.instances[driver[0]][0]):
            return WEAK_EXTENSION
        return EXTENSION

    def compatible(self, gate, cell):
        for master, pins in IMPLEMENTATIONS[gate["gate"]]:
            if master == cell["master"] and ("low" not in pins.values() or cell["tie"] <= TIE_REACH):
                return True
        return False

    def assign_greedy(self, gates, free, anchor):
        assignment = {}
        for name in sorted(gates):
            gate = gates[name]
            options = [cell for cell in free if self.compatible(gate, cell)]
            if not options:
                return None
            cell = min(options, key=lambda item: (distance(item["place"], anchor(name)), item["name"]))
            free.remove(cell)
            assignment[name] = (cell,)
        return assignment

    def anchor(self, gates):
        centre = [sum(point["place"][0] for point in self.edit_points) / len(self.edit_points),
                  sum(point["place"][1] for point in self.edit_points) / len(self.edit_points)]

        def place(name):
            edit = gates[name]["edit"]
            return self.edit_points[edit]["place"] if edit is not None else centre
        return place

    def optimise(self):
        stock = self.stock()
        generator = random.Random(self.args.seed)
        kinds = [point["kind"] for point in self.edit_points]
        choice = [next(iter(TEMPLATES[kind])) for kind in kinds]
        self.place_cache = {}

        def fresh(choice):
            gates = self.expand(choice)
            free = list(stock)
            assignment = self.assign_greedy(gates, free, self.anchor(gates))
            return gates, assignment, free

        # first templates by a greedy pass, then annealing over cells and templates
        gates, assignment, free = fresh(choice)
        if assignment is None:
            raise SystemExit("error: the spare stock cannot hold the change")
        current = self.cost(gates, assignment)
        best = (current, list(choice), dict(assignment))
        steps = self.args.steps
        temperature = self.args.temperature
        for step in range(steps):
            heat = temperature * (1 - step / steps) + 1e-3
            move = generator.random()
            if move < 0.1:
                index = generator.randrange(len(choice))
                options = list(TEMPLATES[kinds[index]])
                trial_choice = list(choice)
                trial_choice[index] = generator.choice(options)
                trial_gates = self.expand(trial_choice)
                trial_assignment = {name: cell for name, cell in assignment.items() if name in trial_gates}
                taken = {cell[0]["name"] for cell in trial_assignment.values()}
                trial_free = [cell for cell in stock if cell["name"] not in taken]
                missing = {name: gate for name, gate in trial_gates.items()
                           if name not in trial_assignment or not self.compatible(gate, trial_assignment[name][0])}
                for name in missing:
                    trial_assignment.pop(name, None)
                taken = {cell[0]["name"] for cell in trial_assignment.values()}
                trial_free = [cell for cell in stock if cell["name"] not in taken]
                extra = self.assign_greedy(missing, trial_free, self.anchor(trial_gates))
                if extra is None:
                    continue
                trial_assignment.update(extra)
            else:
                trial_choice, trial_gates = choice, gates
                trial_assignment = dict(assignment)
                name = generator.choice(sorted(gates))
                if move < 0.55:
                    taken = {cell[0]["name"] for cell in assignment.values()}
                    options = [cell for cell in stock if cell["name"] not in taken and self.compatible(gates[name], cell)]
                    if not options:
                        continue
                    here = assignment[name][0]["place"]
                    options.sort(key=lambda cell: distance(cell["place"], here))
                    trial_assignment[name] = (options[min(int(generator.expovariate(0.2)), len(options) - 1)],)
                else:
                    other = generator.choice(sorted(gates))
                    first, second = assignment[name][0], assignment[other][0]
                    if other == name or not self.compatible(gates[name], second) or not self.compatible(gates[other], first):
                        continue
                    trial_assignment[name], trial_assignment[other] = (second,), (first,)
            trial = self.cost(trial_gates, trial_assignment)
            if trial <= current or generator.random() < math.exp((current - trial) / heat):
                choice, gates, assignment, current = trial_choice, trial_gates, trial_assignment, trial
                if current < best[0]:
                    best = (current, list(choice), dict(assignment))
        current, choice, assignment = best
        gates = self.expand(choice)
        self.report.append(f"assignment: {len(gates)} gates, {current:.1f} um of estimated wire and overreach, "
                           f"{steps} annealing steps from seed {self.args.seed}")
        self.buffer(gates, assignment, stock)
        self.choice, self.gates, self.assignment = choice, gates, assignment
        self.total = self.cost(gates, assignment)
        for line in self.overreach(gates, assignment):
            self.report.append(f"  over reach: {line}")

    def overreach(self, gates, assignment):
        lines = []
        for key, net in self.nets_of(gates, assignment).items():
            loads = net["loads"]
            if key[0] == "node":
                points = [net["driver"]] + loads
                length = max(p[0] for p in points) - min(p[0] for p in points) + \
                    max(p[1] for p in points) - min(p[1] for p in points)
                master = assignment[key[1]][0]["master"]
                if length > REACH[master]:
                    lines.append(f"{key[1]} {length:.0f} um from a {master}")
            else:
                name = self.source_cost(key[1], loads)[1] if key[0] == "net" else self.edit_points[key[1]]["old"]
                places = self.source_places(name)
                reach = max(min(distance(load, place) for place in places) for load in loads)
                if reach > self.extension(name):
                    lines.append(f"{name} grows by {reach:.0f} um")
        return lines

    def buffer(self, gates, assignment, stock):
        # a net that the spares cannot drive far enough gets a spare buf_4
        # beside its source, which then drives its far loads
        for _ in range(len(stock)):
            nets = self.nets_of(gates, assignment)
            worst = None
            for key, net in nets.items():
                if key[0] == "node":
                    points = [net["driver"]] + net["loads"]
                    length = max(p[0] for p in points) - min(p[0] for p in points) + \
                        max(p[1] for p in points) - min(p[1] for p in points)
                    over = length - REACH[assignment[key[1]][0]["master"]]
                    source = [net["driver"]]
                else:
                    name = self.source_cost(key[1], net["loads"])[1] if key[0] == "net" else self.edit_points[key[1]]["old"]
                    source = self.source_places(name)
                    over = max(min(distance(load, place) for place in source) for load in net["loads"]) - self.extension(name)
                if over > 0 and (worst is None or over > worst[0]):
                    worst = (over, key, source)
            if worst is None:
                return
            over, key, source = worst
            taken = {cell[0]["name"] for cell in assignment.values()}
            free = [cell for cell in stock if cell["name"] not in taken and cell["master"] == "sg13g2_buf_4"]
            if not free:
                return
            cell = min(free, key=lambda item: min(distance(item["place"], place) for place in source))
            if min(distance(cell["place"], place) for place in source) > WEAK_EXTENSION:
                return
            name = f"buffer_{len([g for g in gates if g.startswith('buffer_')])}"
            reference = ("node", key[1]) if key[0] == "node" else (key if key[0] == "net" else ("X",))
            moved = 0
            for gate_name, gate in list(gates.items()):
                place = assignment[gate_name][0]["place"]
                near = min(distance(place, point) for point in source) <= WEAK_EXTENSION
                for index, item in enumerate(gate["inputs"]):
                    same = item == reference and (key[0] != "X" or gate["edit"] == key[1])
                    if same and not near:
                        gate["inputs"][index] = ("node", name)
                        moved += 1
            if not moved:
                return
            edit = key[1] if key[0] == "X" else None
            gates[name] = {"gate": "buf", "inputs": [reference], "edit": edit}
            assignment[name] = (cell,)
            self.report.append(f"buffer {cell['name']} on {key[1] if key[0] != 'X' else self.edit_points[key[1]]['old']} "
                               f"for {moved} loads ({over:.0f} um over reach)")

    # results

    def implementation(self, gate, cell):
        for master, pins in IMPLEMENTATIONS[gate["gate"]]:
            if master == cell["master"]:
                return pins
        raise SystemExit(f"error: {cell['name']} cannot hold {gate['gate']}")

    def write(self):
        gates, assignment = self.gates, self.assignment
        nets = self.nets_of(gates, assignment)
        chosen_source = {}
        for key, net in nets.items():
            if key[0] == "net":
                chosen_source[key[1]] = self.source_cost(key[1], net["loads"])[1]
        net_name = {}
        for name in gates:
            net_name[name] = f"eco_{name}" if gates[name]["edit"] is None else \
                "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", self.edit_points[gates[name]["edit"]]["endpoint"]).strip("_") + \
                "_" + name.split("_", 1)[1]
        instances = []
        used = []
        connections = []
        for name in sorted(gates):
            gate = gates[name]
            cell = assignment[name][0]
            pins = self.implementation(gate, cell)
            master, old_pins = self.old.instances[cell["name"]]
            record = {"name": cell["name"], "master": master, "pins": {}}
            for pin, index in pins.items():
                if index == "low":
                    record["pins"][pin] = {"old": old_pins[pin]}
                    continue
                reference = gate["inputs"][index]
                if reference[0] == "node":
                    net = {"new": net_name[reference[1]]}
                elif reference[0] == "net":
                    net = {"old": chosen_source[reference[1]]}
                elif reference[0] == "X":
                    net = {"old": self.edit_points[gate["edit"]]["old"]}
                elif reference[0] == "low":
                    net = {"old": old_pins[pin]}
                else:
                    raise SystemExit(f"error: unbound input of {name}")
                record["pins"][pin] = net
                if net.get("old") != old_pins.get(pin):
                    connections.append((cell["name"], pin, old_pins.get(pin), net.get("old") or net.get("new")))
            output = OUTPUT_PIN[master]
            record["pins"][output] = {"new": net_name[name]}
            connections.append((cell["name"], output, old_pins.get(output), net_name[name]))
            instances.append(record)
            used.append((cell["name"], master, cell["cluster"], gate["gate"], name, cell["place"]))
        rewires = []
        for index, point in enumerate(self.edit_points):
            head = point["head"]
            output_gate = [name for name, gate in gates.items() if gate["edit"] == index and gate.get("output")][0]
            if head[0] is None:
                raise SystemExit(f"error: {point['endpoint']} has no buffer in front of its port")
            rewires.append({"inst": head[0], "pin": head[1], "net": {"new": net_name[output_gate]}})
            connections.append((head[0], head[1], point["old"], net_name[output_gate]))
        self.restrapped = []
        # a revision bit's net keeps its name and loads and moves to the other
        # cell of its pair, which hands its own open net to the cell left
        for bit, level in self.change.ties:
            if not self.old.loads.get(bit):
                raise SystemExit(f"error: revision bit {bit} has no loads")
            driver = self.old.drivers.get(bit)
            if not driver or not driver[0]:
                raise SystemExit(f"error: revision bit {bit} has no tie cell")
            pair = re.sub(r"_tie(hi|lo)_(\d+)$", "_tie" + ("hi" if level == "high" else "lo") + r"_\2", driver[0])
            master, pins = self.old.instances[pair]
            tie_pin = "L_HI" if level == "high" else "L_LO"
            open_net = pins.get(tie_pin)
            if pair == driver[0] or open_net is None:
                raise SystemExit(f"error: {bit} is on {driver[0]}, and its pair {pair} has no open net")
            old_master = self.old.instances[driver[0]][0]
            instances.append({"name": driver[0], "master": old_master, "pins": {driver[1]: {"old": open_net}}})
            instances.append({"name": pair, "master": master, "pins": {tie_pin: {"old": bit}}})
            connections.append((driver[0], driver[1], bit, open_net))
            connections.append((pair, tie_pin, open_net, bit))
            self.restrapped.append((driver[0], old_master, open_net))
        self.edits = {"instances": instances, "rewire": rewires}
        self.connections = connections
        self.used = used
        self.net_name = net_name
        self.chosen_source = chosen_source

    def differing(self, design, edits, directory, tag, limit):
        # every endpoint that differs, one counterexample each, until the rest is proved equal
        patched = patch_tools.patched_design(design, edits)
        old_writer = patch_tools.BlifWriter(patched)
        new_writer = patch_tools.BlifWriter(self.new)
        old_writer.build(self.holds)
        new_writer.build(self.holds)
        if set(old_writer.outputs) != set(new_writer.outputs):
            raise SystemExit("error: the netlists have different endpoints")
        keys = sorted(set(old_writer.inputs) | set(new_writer.inputs))
        input_names = {key: f"i{index}" for index, key in enumerate(keys)}
        endpoints = sorted(new_writer.outputs, key=patch_tools.endpoint_text)
        output_names = {key: f"o{index}" for index, key in enumerate(endpoints)}
        by_output = {name: key for key, name in output_names.items()}
        directory.mkdir(parents=True, exist_ok=True)
        found = []
        for attempt in range(limit):
            old_path = directory / f"{tag}_{attempt}_old.blif"
            new_path = directory / f"{tag}_{attempt}_new.blif"
            skip = set(found)
            old_writer.write(old_path, "patched", input_names, output_names, skip)
            new_writer.write(new_path, "new", input_names, output_names, skip)
            status, text, failing, _ = patch_tools.run_cec(old_path, new_path, 600, 1000000)
            if status != "different":
                return status, [patch_tools.endpoint_text(key) for key in found], text
            endpoint = by_output.get(failing)
            if endpoint is None:
                return "undecided", [patch_tools.endpoint_text(key) for key in found], text
            found.append(endpoint)
        return "undecided", [patch_tools.endpoint_text(key) for key in found], "too many endpoints differ"

    def prove(self):
        # spare flip-flops are not in the new netlist, and nothing functional reads them
        old = copy.copy(self.old)
        old.instances = {name: instance for name, instance in self.old.instances.items()
                         if not (name.startswith("spare_") and self.cells[instance[0]].kind == "seq")}
        old.index()
        directory = Path(self.args.out) / "proof"
        started = time.time()
        status, changed, text = self.differing(old, {}, directory, "before", 64)
        if status != "equal" or not changed:
            raise SystemExit(f"error: finding the changed endpoints ended {status}: {patch_tools.last_lines(text)}")
        self.changed = changed
        self.report.append(f"changed endpoints, by ABC cec until the rest is equal: {len(changed)}")
        self.report += [f"  {endpoint}" for endpoint in sorted(changed)]
        status, failing, text = self.differing(old, self.edits, directory, "after", 1)
        self.proof = status
        if status == "equal" and not failing:
            self.report.append(f"patched routed netlist proved equal to the new netlist by ABC cec "
                               f"({time.time() - started:.0f} s)")
            return True
        self.report.append(f"FAIL patched routed netlist not proved equal ({status}): {', '.join(failing)} "
                           f"{patch_tools.last_lines(text)}")
        return False

    def outputs(self):
        out = Path(self.args.out)
        out.mkdir(parents=True, exist_ok=True)
        centre = (sum(point["place"][0] for point in self.edit_points if point["endpoint"].startswith("hrdata")) /
                  max(1, sum(1 for point in self.edit_points if point["endpoint"].startswith("hrdata"))),
                  sum(point["place"][1] for point in self.edit_points if point["endpoint"].startswith("hrdata")) /
                  max(1, sum(1 for point in self.edit_points if point["endpoint"].startswith("hrdata"))))
        lines = ["# spare cells the change uses: instance master cluster"]
        lines += [f"{name} {master} {cluster}" for name, master, cluster, _, _, _ in sorted(self.used)]
        (out / "used_spares.txt").write_text("\n".join(lines) + "\n")

        # cells whose every load moved away and that gained none
        lost, gained = Counter(), Counter()
        for instance, pin, old_net, new_net in self.connections:
            if old_net and old_net != new_net:
                lost[old_net] += 1
            gained[new_net] += 1
        freed, idle_ties = [], []
        for net, count in lost.items():
            driver = self.old.drivers.get(net)
            if driver and driver[0] and count >= len(self.old.loads.get(net, [])) and not gained[net]:
                record = (driver[0], self.old.instances[driver[0]][0], net)
                if self.cells[record[1]].kind == "tie":
                    idle_ties.append(record)
                else:
                    freed.append(record)
        lines = ["# cells left without loads by the change: instance master net"]
        lines += [f"{name} {master} {net}" for name, master, net in sorted(freed)]
        (out / "freed_cells.txt").write_text("\n".join(lines) + "\n")
        idle_ties += self.restrapped
        lines = ["# tie cells left without loads by the change: instance master net"]
        lines += [f"{name} {master} {net}" for name, master, net in sorted(idle_ties)]
        (out / "idle_ties.txt").write_text("\n".join(lines) + "\n")

        # nets for the router, by kind
        gaining, losing = set(), set()
        new_nets = set(self.net_name.values())
        for instance, pin, old_net, new_net in self.connections:
            if old_net and old_net != new_net and old_net not in new_nets:
                losing.add(old_net)
            if new_net not in new_nets:
                gaining.add(new_net)
        for instance, pin, old_net, new_net in self.connections:
            if new_net in new_nets and old_net is None:
                pass
        lines = []
        for net in sorted(new_nets):
            lines.append(f"new {net}")
        for net in sorted(gaining | losing):
            kind = "both" if net in gaining and net in losing else ("gains" if net in gaining else "loses")
            lines.append(f"{kind} {net} {' '.join(self.layers.get(net, [])) or '-'}")
        (out / "nets.txt").write_text("\n".join(lines) + "\n")
        routed = sorted(new_nets) + sorted(self.def_names.get(net, net) for net in gaining | losing)
        (out / "route_nets.txt").write_text("\n".join(routed) + "\n")

        (out / "edits.json").write_text(json.dumps(self.edits, indent=1) + "\n")
        (out / "connections.txt").write_text("".join(
            f"{instance} {pin} {old_net or '-'} {new_net}\n" for instance, pin, old_net, new_net in self.connections))

        # report
        report = list(self.report)
        report.append(f"templates: " + ", ".join(f"{point['endpoint']} {template}"
                                                 for point, template in zip(self.edit_points, self.choice)))
        report.append(f"read multiplexer at ({centre[0]:.1f}, {centre[1]:.1f}) um, the mean of the hrdata edit points")
        report.append("gate                         function  spare cell               cluster  from mux um")
        for name, master, cluster, gate, node, place in sorted(self.used, key=lambda item: (item[2], item[0])):
            report.append(f"{self.net_name[node]:28} {gate:9} {name:24} {cluster:7}  {distance(place, centre):10.1f}")
        by_type = Counter(master for _, master, _, _, _, _ in self.used)
        by_cluster = Counter(cluster for _, _, cluster, _, _, _ in self.used)
        report.append("cells used by type: " + ", ".join(f"{master} {count}" for master, count in sorted(by_type.items())))
        report.append("cells used by cluster: " + ", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items())))
        far = max(self.used, key=lambda item: distance(item[5], centre))
        report.append(f"farthest new cell: {far[0]} in cluster {far[2]}, {distance(far[5], centre):.1f} um from the multiplexer")
        report.append(f"freed cells: {len(freed)}" + "".join(f"\n  {name} {master}" for name, master, _ in freed))
        report.append(f"tie cells left without loads: {len(idle_ties)}" +
                      "".join(f"\n  {name} {master}" for name, master, _ in sorted(idle_ties)))
        taken = {name for name, _, _, _, _, _ in self.used}
        left = defaultdict(Counter)
        for cell in self.stock():
            if cell["name"] not in taken:
                left[cell["cluster"]][cell["master"].replace("sg13g2_", "")] += 1
        report.append("stock left per cluster (combinational spares):")
        for cluster in sorted(left):
            report.append(f"  {cluster:2} {sum(left[cluster].values()):2}: " +
                          ", ".join(f"{master} {count}" for master, count in sorted(left[cluster].items())))
        report.append(f"existing nets chosen: " + ", ".join(f"{key} {net}" for key, net in sorted(self.chosen_source.items())))
        report.append(f"nets to route: {len(new_nets)} new, {len(gaining - losing)} gain a load, "
                      f"{len(losing - gaining)} lose a load, {len(gaining & losing)} both")
        report.append("nets rerouted: " + " ".join(sorted(new_nets) + sorted(gaining | losing)))
        high = sorted(net for net in gaining | losing if any(layer in ("Metal5", "TopMetal1", "TopMetal2")
                                                              for layer in self.layers.get(net, [])))
        report.append(f"nets with wires on Metal5 or above among them: {len(high)}" +
                      "".join(f"\n  {net} {' '.join(self.layers.get(net, []))}" for net in high))
        (out / "mapping.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--temperature", type=float, default=200.0)
    args = parser.parse_args()
    started = time.time()
    mapper = Mapper(args)
    mapper.build()
    mapper.optimise()
    mapper.write()
    proved = mapper.prove()
    mapper.report.append(f"run time: {time.time() - started:.0f} s")
    mapper.outputs()
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
