#!/usr/bin/env python3
import argparse
import copy
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CONST0 = "1'b0"
CONST1 = "1'b1"
SCAN_PINS = {"scan_in"}
SCAN_PORTS = {"scan_out"}
TRUSTED_MINORITY = 8


# liberty reading

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();,:]|[^\s{}();,:"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
            continue
        if following == "(":
            depth = 0
            end = position + 1
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            raw = "".join(tokens[position + 2:end])
            args = [unquote(arg) for arg in raw.split(",")] if raw else []
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&|^*+()]", text)
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unparsed function text at {self.peek()}")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"(MASK ^ {self.parse_not()})"
        result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = f"(MASK ^ {result})"
        return result

    def parse_atom(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function text")
            return result
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"bad function token {token}")
        if token not in self.names:
            self.names.append(token)
        return f"v[{self.names.index(token)}]"


def compile_function(text):
    expression = Expression(text)
    body = expression.parse()
    return expression.names, eval(f"lambda v, MASK: {body}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.clock_pins = set()
        self.scan_pins = set()
        self.buses = {}
        self.constant = None
        self.buffer = False
        self.inverter = False
        self.delay = False
        self.area = 0.0


def bus_bits(types, type_name):
    group = types.get(type_name)
    if group is None:
        return None
    first = int(group.attrs.get("bit_from", 0))
    last = int(group.attrs.get("bit_to", 0))
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def read_cells(path, macro):
    library = parse_liberty(path).groups[0]
    library_types = {group.args[0]: group for group in library.find("type")}
    cells = {}
    for group in library.find("cell"):
        cell = Cell(group.args[0])
        cell.area = float(group.attrs.get("area", 0) or 0)
        types = dict(library_types)
        types.update({item.args[0]: item for item in group.find("type")})
        pins = []
        for pin in group.find("pin"):
            pins.append((pin.args[0], pin))
        for bus in group.find("bus"):
            indices = bus_bits(types, bus.attrs.get("bus_type", "")) or []
            cell.buses[bus.args[0]] = indices
            for index in indices:
                pins.append((f"{bus.args[0]}[{index}]", bus))
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attrs.get("signal_type", "") in ("test_scan_in", "test_scan_enable"):
                    cell.scan_pins.add(pin.args[0])
        ffs = group.find("ff") + group.find("latch")
        if ffs:
            cell.state = (ffs[0].args[0], ffs[0].args[1] if len(ffs[0].args) > 1 else None)
            for ff in ffs:
                for key in ("clocked_on", "enable"):
                    if key in ff.attrs:
                        cell.clock_pins.update(Expression(ff.attrs[key]).tokens)
        if macro:
            cell.kind = "macro"
        elif ffs or group.find("statetable") or "clock_gating_integrated_cell" in group.attrs:
            cell.kind = "seq"
        texts = {}
        for name, pin in pins:
            direction = pin.attrs.get("direction", "")
            if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(name)
            if pin.attrs.get("signal_type", "") in ("test_scan_in", "test_scan_enable") or re.sub(r"\[.*", "", name) in SCAN_PINS:
                cell.scan_pins.add(name)
            if direction == "input":
                cell.inputs.append(name)
            elif direction == "output":
                cell.outputs.append(name)
                if "function" in pin.attrs and not macro:
                    texts[name] = pin.attrs["function"].strip()
                    cell.functions[name] = compile_function(texts[name])
        cell.clock_pins = {pin for pin in cell.clock_pins if pin in cell.inputs}
        if cell.kind == "comb":
            if not cell.outputs:
                cell.kind = "none"
            elif any(pin not in cell.functions for pin in cell.outputs):
                cell.kind = "seq"
            elif len(cell.outputs) == 1:
                function = texts[cell.outputs[0]]
                if function in ("0", "1"):
                    cell.kind = "tie"
                    cell.constant = CONST1 if function == "1" else CONST0
                elif len(cell.inputs) == 1:
                    response = cell.functions[cell.outputs[0]][1]([0b01], 0b11)
                    cell.buffer = response == 0b01
                    cell.inverter = response == 0b10
                    cell.delay = cell.buffer and "dlygate" in cell.name
        cells[cell.name] = cell
    return cells


# netlist model

class Design:
    def __init__(self, path, cells, holds):
        module = pick_top(netlist.read(path))
        self.name = module.name
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(self.expand(left), self.expand(right)):
                self.alias[left_bit] = right_bit
        self.ports = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.ports[bit] = direction
        self.instances = {}
        for name, (master, connections) in module.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"error: no liberty cell for {master} ({name})")
            if cell.kind == "none":
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = self.expand(module.expand(expression) if expression.strip() else [])
                if not bits:
                    continue
                if pin in cell.buses:
                    indices = cell.buses[pin]
                    if len(indices) != len(bits):
                        raise SystemExit(f"error: {name}.{pin} has {len(bits)} bits, liberty {len(indices)}")
                    for index, bit in zip(indices, bits):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = bits[0]
            self.instances[name] = (master, pins)
        self.holds = holds
        self.index()

    def expand(self, bits):
        result = []
        for bit in bits:
            bit = bit.strip()
            constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-F_xXzZ]+)", bit)
            part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", bit)
            if constant:
                width = int(constant.group(1) or 32)
                base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
                value = int(constant.group(3).replace("_", ""), base)
                result += [CONST1 if value >> index & 1 else CONST0 for index in range(width - 1, -1, -1)]
            elif part and not bit.startswith("\\"):
                high, low = int(part.group(2)), int(part.group(3))
                step = -1 if high >= low else 1
                result += [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
            else:
                result.append(self.resolve_alias(bit))
        return result

    def resolve_alias(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def port_net(self, port):
        return self.resolve_alias(port)

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.port_net(port)] = (None, port)
            else:
                self.loads[self.port_net(port)].append((None, port))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))

    def endpoints(self):
        data = {}
        clocks = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell.kind not in ("seq", "macro"):
                continue
            for pin, net in pins.items():
                if pin not in cell.inputs or pin in cell.scan_pins:
                    continue
                if pin in cell.clock_pins:
                    clocks[(name, pin)] = net
                else:
                    data[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and re.sub(r"\[.*", "", port) not in SCAN_PORTS:
                data[(None, port)] = self.port_net(port)
        return data, clocks


def pick_top(modules):
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [module for name, module in modules.items() if name not in used]
    return tops[-1]


# simulation

class Simulator:
    def __init__(self, width, seed):
        self.random_width = width
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        self.vectors = []

    def add_vector(self, vector):
        self.vectors.append(vector)
        self.width += 1
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def pattern(self, name):
        if name not in self.cache:
            value = self.random_pattern(name)
            generator = random.Random(f"{self.seed}:{name}:vectors")
            for index, vector in enumerate(self.vectors):
                bit = vector.get(name)
                if bit is None:
                    bit = generator.getrandbits(1)
                value |= bit << (self.random_width + index)
            self.cache[name] = value
        return self.cache[name]

    def random_pattern(self, name):
        # blocks of biased bits, so that wide decodes are also hit
        generator = random.Random(f"{self.seed}:{name}")
        width = self.random_width
        block = max(width // 16, 1)
        value = 0
        for start in range(0, width, block):
            size = min(block, width - start)
            words = [generator.getrandbits(size) for _ in range(4)]
            bias = generator.choice(("half", "half", "low", "lower", "high", "higher"))
            if bias == "low":
                bits = words[0] & words[1]
            elif bias == "lower":
                bits = words[0] & words[1] & words[2] & words[3]
            elif bias == "high":
                bits = words[0] | words[1]
            elif bias == "higher":
                bits = words[0] | words[1] | words[2] | words[3]
            else:
                bits = words[0]
            value |= bits << start
        return value

    def run(self, design):
        mask = self.mask
        values = {CONST0: 0, CONST1: mask}
        undriven = []
        for port, direction in design.ports.items():
            if direction == "input":
                net = design.port_net(port)
                if port in design.holds:
                    values[net] = mask if design.holds[port] else 0
                else:
                    values[net] = self.pattern(f"port:{port}")
        comb = []
        for name, (master, pins) in design.instances.items():
            cell = design.cells[master]
            if cell.kind == "tie":
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = mask if cell.constant == CONST1 else 0
            elif cell.kind == "comb":
                comb.append(name)
            else:
                state = {}
                if cell.state:
                    state[cell.state[0]] = self.pattern(f"state:{name}")
                    if cell.state[1]:
                        state[cell.state[1]] = mask ^ state[cell.state[0]]
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    function = cell.functions.get(pin)
                    if function and all(variable in state for variable in function[0]):
                        values[pins[pin]] = function[1]([state[v] for v in function[0]], mask)
                    else:
                        values[pins[pin]] = self.pattern(f"pin:{name}/{pin}")
        comb_driven = {}
        for name in comb:
            master, pins = design.instances[name]
            for pin in design.cells[master].outputs:
                if pin in pins:
                    comb_driven[pins[pin]] = name
        waiting = {}
        fanout = defaultdict(list)
        ready = []
        for name in comb:
            master, pins = design.instances[name]
            cell = design.cells[master]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net in comb_driven:
                    count += 1
                    fanout[net].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = design.instances[name]
            cell = design.cells[master]
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                variables, function = cell.functions[pin]
                inputs = []
                for variable in variables:
                    net = pins.get(variable)
                    if net is None or (net not in values and net not in comb_driven):
                        key = net or f"{name}/{variable}"
                        values[key] = self.pattern(f"undriven:{key}")
                        undriven.append(key)
                        net = key
                    inputs.append(values[net])
                values[pins[pin]] = function(inputs, mask)
                for follower in fanout.get(pins[pin], ()):
                    waiting[follower] -= 1
                    if waiting[follower] == 0:
                        ready.append(follower)
        if done != len(comb):
            loop = [name for name, count in waiting.items() if count > 0][:5]
            raise SystemExit(f"error: combinational loop near {loop}")
        for net in list(design.loads):
            if net not in values:
                values[net] = self.pattern(f"undriven:{net}")
                undriven.append(net)
        return values, undriven


# patch

def hierarchy_distance(first, second):
    first_parts = first.split(".")
    second_parts = second.split(".")
    common = 0
    for a, b in zip(first_parts, second_parts):
        if a != b:
            break
        common += 1
    prefix = 0
    for a, b in zip(first, second):
        if a != b:
            break
        prefix += 1
    return (-common, -prefix, second)


class Patcher:
    def __init__(self, old, new, old_values, new_values, mask):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.mask = mask
        self.width = mask.bit_length()
        self.instances = []
        self.nets = []
        self.rewires = []
        self.memo = {}
        self.reused = set()
        self.costs = {}
        self.inverted = 0
        self.inverter = "sg13g2_inv_1"
        self.used_names = set(old.drivers) | set(old.loads) | set(old.instances)
        numbers = [int(match.group(1)) for name in old.instances for match in [re.fullmatch(r"eco_(\d+)", name)] if match]
        self.counter = max(numbers, default=0)
        self.functional = self.functional_cone()
        self.forbidden = set()
        self.pin_log = []
        self.index_candidates(old_values)

    def index_candidates(self, values):
        self.old_values = values
        self.candidates = defaultdict(list)
        for net, value in values.items():
            if net in (CONST0, CONST1) or value in (0, self.mask) or net not in self.old.drivers:
                continue
            self.candidates[value].append(net)
        self.costs = {}

    def pick(self, value):
        # nets behind a substitution point would close a loop through it
        nets = [net for net in self.candidates.get(value, ()) if net not in self.forbidden]
        return min(nets, key=self.rank) if nets else None

    def snapshot(self):
        return (list(self.instances), list(self.nets), list(self.rewires), dict(self.memo), set(self.reused),
                dict(self.costs), self.inverted, self.counter, set(self.used_names), len(self.pin_log))

    def restore(self, state):
        (self.instances, self.nets, self.rewires, self.memo, self.reused,
         self.costs, self.inverted, self.counter, self.used_names, logged) = state
        while len(self.pin_log) > logged:
            pins, pin = self.pin_log.pop()
            pins.pop(pin, None)

    def functional_cone(self):
        data, clocks = self.old.endpoints()
        cone = set()
        stack = list(data.values()) + list(clocks.values())
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = self.old.drivers.get(net)
            if driver and driver[0] is not None:
                master, pins = self.old.instances[driver[0]]
                cell = self.old.cells[master]
                if cell.kind == "comb":
                    stack += [pins[pin] for pin in cell.inputs if pin in pins]
        return cone

    def buffer_depth(self, net):
        depth = 0
        delay = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.old.drivers.get(net)
            if not driver or driver[0] is None:
                break
            master, pins = self.old.instances[driver[0]]
            cell = self.old.cells[master]
            if cell.buffer:
                delay = delay or cell.delay
                depth += 1
                net = pins.get(cell.inputs[0])
                continue
            if not cell.inverter:
                break
            inner = self.old.drivers.get(pins.get(cell.inputs[0]))
            if not inner or inner[0] is None:
                break
            inner_master, inner_pins = self.old.instances[inner[0]]
            if not self.old.cells[inner_master].inverter:
                break
            depth += 2
            net = inner_pins.get(self.old.cells[inner_master].inputs[0])
        return depth, delay

    def rank(self, net):
        depth, delay = self.buffer_depth(net)
        return (net not in self.functional or delay, depth, net)

    def fresh_name(self, base):
        name = base
        while name in self.used_names:
            self.counter += 1
            name = f"eco_net_{self.counter}"
        self.used_names.add(name)
        return name

    def old_pin_net(self, instance, pin):
        master, pins = self.old.instances[instance]
        if pin in pins:
            return {"old": pins[pin]}
        name = self.fresh_name(f"eco_{instance}_{pin}".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_"))
        self.nets.append(name)
        self.rewires.append({"inst": instance, "pin": pin, "net": {"new": name}})
        pins[pin] = name
        self.pin_log.append((pins, pin))
        return {"new": name}

    def resolve(self, net):
        if net == CONST0:
            return {"const": 0}
        if net == CONST1:
            return {"const": 1}
        if net in self.memo:
            return self.memo[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"error: net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance is None:
            result = {"old": self.old.port_net(pin)}
        else:
            master, pins = self.new.instances[instance]
            cell = self.new.cells[master]
            if cell.kind == "tie":
                result = {"const": 1 if cell.constant == CONST1 else 0}
            elif cell.kind != "comb":
                if instance in self.old.instances:
                    result = self.old_pin_net(instance, pin)
                else:
                    result = {"new": self.register_net(instance, pin)}
            else:
                result = None
                value = self.new_values[net]
                best = self.pick(value) if self.trusted(value) else None
                if best is not None:
                    self.reused.add(best)
                    result = {"old": best}
                if result is None and cell.buffer:
                    result = self.resolve(pins[cell.inputs[0]])
                complement = self.mask ^ value
                best = self.pick(complement) if result is None and self.trusted(value) else None
                if best is not None and self.copy_cost(net) > 1:
                    self.reused.add(best)
                    result = self.add_inverter(best)
                if result is None:
                    result = self.copy_gate(instance)[net]
        self.memo[net] = result
        return result

    def matched(self, net):
        driver = self.new.drivers.get(net)
        if net in (CONST0, CONST1) or net in self.memo or driver is None or driver[0] is None:
            return True
        if self.new.cells[self.new.instances[driver[0]][0]].kind != "comb":
            return True
        value = self.new_values[net]
        return self.trusted(value) and self.pick(value) is not None

    def trusted(self, value):
        # a net that is almost constant over the patterns is copied, not matched
        ones = value.bit_count()
        return min(ones, self.width - ones) >= TRUSTED_MINORITY

    def copy_cost(self, net):
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = 0
        if not self.matched(net):
            master, pins = self.new.instances[self.new.drivers[net][0]]
            cell = self.new.cells[master]
            inputs = {pins[pin] for pin in cell.inputs if pin in pins}
            cost = sum(self.copy_cost(item) for item in inputs)
            self.costs[net] = cost if cell.buffer else cost + 1
        return self.costs[net]

    def add_inverter(self, net):
        name = self.instance_name()
        output = self.fresh_name(f"{name}_Y")
        self.nets.append(output)
        self.instances.append({"name": name, "master": self.inverter, "kind": "logic",
                               "pins": {"A": {"old": net}, "Y": {"new": output}}})
        self.inverted += 1
        return {"new": output}

    def instance_name(self):
        self.counter += 1
        name = f"eco_{self.counter}"
        while name in self.used_names:
            self.counter += 1
            name = f"eco_{self.counter}"
        self.used_names.add(name)
        return name

    def register_net(self, instance, pin):
        key = (instance, pin)
        if key not in self.memo:
            net = self.new.instances[instance][1][pin]
            name = self.fresh_name(net if net not in self.used_names else "eco_net")
            self.nets.append(name)
            self.memo[key] = name
        return self.memo[key]

    def copy_gate(self, instance):
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        name = self.instance_name()
        record = {"name": name, "master": master, "kind": "logic", "pins": {}}
        outputs = {}
        for pin in cell.outputs:
            if pin in pins:
                net_name = self.fresh_name(f"{name}_{pin}")
                self.nets.append(net_name)
                outputs[pins[pin]] = {"new": net_name}
                self.memo[pins[pin]] = {"new": net_name}
                record["pins"][pin] = {"new": net_name}
        self.instances.append(record)
        for pin in cell.inputs:
            if pin in pins:
                record["pins"][pin] = self.resolve(pins[pin])
        return outputs

    def add_register(self, instance, clock_like):
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        record = {"name": instance, "master": master, "kind": "register" if cell.kind == "seq" else "macro", "pins": {}}
        self.instances.append(record)
        for pin in cell.outputs:
            if pin in pins:
                record["pins"][pin] = {"new": self.register_net(instance, pin)}
        for pin in cell.inputs:
            if pin not in pins or pin in cell.scan_pins:
                continue
            if pin in cell.clock_pins:
                record["pins"][pin] = {"clock": clock_like}
            else:
                record["pins"][pin] = self.resolve(pins[pin])
        self.used_names.add(instance)
        return record


# rectification points

def levels_behind(design, net, depth):
    # nets up to depth gates behind net, buffers not counted
    found = {}
    stack = [(net, 0)]
    while stack:
        item, level = stack.pop()
        if item is None or item in (CONST0, CONST1) or found.get(item, depth + 1) <= level:
            continue
        found[item] = level
        driver = design.drivers.get(item)
        if not driver or driver[0] is None:
            continue
        master, pins = design.instances[driver[0]]
        cell = design.cells[master]
        if cell.kind != "comb":
            continue
        step = 0 if cell.buffer else 1
        if level + step <= depth:
            stack += [(pins[pin], level + step) for pin in cell.inputs if pin in pins]
    return found


class Rectifier:

    def __init__(self, old, new, patcher, simulator, new_values, new_data, banned, depth=8, fanout_limit=6000, tries=4):
        self.old = old
        self.new = new
        self.patcher = patcher
        self.simulator = simulator
        self.mask = simulator.mask
        self.new_values = new_values
        self.new_data = new_data
        self.banned = banned
        self.depth = depth
        self.fanout_limit = fanout_limit
        self.tries = tries
        self.new_cones = {}
        self.done = []
        self.rebuild()

    def rebuild(self):
        edits = {"instances": self.patcher.instances, "rewire": self.patcher.rewires}
        self.work = patched_design(self.old, edits)
        self.values, _ = self.simulator.run(self.work)
        self.patcher.index_candidates(self.values)
        self.order = self.topological_levels()
        data, clocks = self.work.endpoints()
        self.changed = set()
        for key, net in data.items():
            target = self.new_data.get(key)
            if target is not None and self.values[net] != self.new_values[target]:
                self.changed.add(key)

    def topological_levels(self):
        work = self.work
        level = {}
        waiting = {}
        ready = []
        followers = defaultdict(list)
        for name, (master, pins) in work.instances.items():
            cell = work.cells[master]
            if cell.kind != "comb":
                continue
            count = 0
            for pin in cell.inputs:
                driver = work.drivers.get(pins.get(pin))
                if driver and driver[0] is not None and work.cells[work.instances[driver[0]][0]].kind == "comb":
                    count += 1
                    followers[driver[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            level.setdefault(name, 0)
            for follower in followers[name]:
                level[follower] = max(level.get(follower, 0), level[name] + 1)
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        return level

    def net_level(self, net):
        driver = self.work.drivers.get(net)
        if not driver or driver[0] is None:
            return -1
        return self.order.get(driver[0], -1)

    def endpoint_of(self, instance, pin):
        if instance is None:
            return (None, pin), False
        master, _ = self.work.instances[instance]
        cell = self.work.cells[master]
        if cell.kind not in ("seq", "macro") or pin in cell.scan_pins:
            return None, False
        return (instance, pin), pin in cell.clock_pins

    def evaluate(self, net):
        # flip the net at its old loads, so each pattern tells whether the
        # substitute must keep the old value, must flip it, or may do either
        work = self.work
        values = self.values
        mask = self.mask
        starts = set()
        direct = []
        for instance, pin in work.loads.get(net, ()):
            if instance is not None:
                master, _ = work.instances[instance]
                cell = work.cells[master]
                if pin in cell.scan_pins or instance not in self.old.instances:
                    continue
                if cell.kind == "comb":
                    starts.add(instance)
                    continue
            direct.append((instance, pin))
        if not starts and not direct:
            return None
        cone = set()
        stack = list(starts)
        while stack:
            name = stack.pop()
            if name in cone:
                continue
            cone.add(name)
            if len(cone) > self.fanout_limit:
                return None
            master, pins = work.instances[name]
            for pin in work.cells[master].outputs:
                for instance, _ in work.loads.get(pins.get(pin), ()):
                    if instance is not None and work.cells[work.instances[instance][0]].kind == "comb":
                        stack.append(instance)
        flipped = mask ^ values[net]
        changed = {}
        for name in sorted(cone, key=lambda item: self.order.get(item, 0)):
            master, pins = work.instances[name]
            cell = work.cells[master]
            rewired = name in starts
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                variables, function = cell.functions[pin]
                inputs = []
                for variable in variables:
                    item = pins.get(variable)
                    if item == net and rewired:
                        inputs.append(flipped)
                    elif item in changed:
                        inputs.append(changed[item])
                    else:
                        inputs.append(values.get(item if item is not None else f"{name}/{variable}", 0))
                changed[pins[pin]] = function(inputs, mask)
        keep = mask
        flip = mask
        fixed = []
        touched = []
        sinks = [(instance, pin, net, flipped) for instance, pin in direct]
        for item, value in changed.items():
            for instance, pin in work.loads.get(item, ()):
                sinks.append((instance, pin, item, value))
        for instance, pin, item, value in sinks:
            key, clock = self.endpoint_of(instance, pin)
            if key is None:
                continue
            before = values[item]
            target = before
            if not clock and key in self.new_data:
                target = self.new_values[self.new_data[key]]
            keep &= ~(before ^ target)
            flip &= ~(value ^ target)
            touched.append(key)
            if before != target:
                fixed.append(key)
        if not fixed or (keep | flip) & mask != mask:
            return None
        care = (keep ^ flip) & mask
        target = ((values[net] & keep) | (flipped & flip)) & care
        outputs = {work.instances[name][1][pin] for name in cone
                   for pin in work.cells[work.instances[name][0]].outputs if pin in work.instances[name][1]}
        return {"net": net, "care": care, "target": target, "fixed": sorted(set(fixed), key=endpoint_text),
                "touched": set(touched), "cone": cone, "outputs": outputs, "level": self.net_level(net)}

    def new_cone(self, key):
        if key not in self.new_cones:
            self.new_cones[key] = levels_behind(self.new, self.new_data[key], self.depth)
        return self.new_cones[key]

    def closes_loop(self, found, references):
        # the substitute may not read anything behind the loads it drives
        work = self.work
        seen = set()
        stack = list(references)
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in found["outputs"]:
                return True
            if self.net_level(item) <= found["level"]:
                continue
            driver = work.drivers.get(item)
            if not driver or driver[0] is None:
                continue
            master, pins = work.instances[driver[0]]
            cell = work.cells[master]
            if driver[0] in found["cone"]:
                return True
            if cell.kind == "comb":
                stack += [pins[pin] for pin in cell.inputs if pin in pins]
        return False

    def trial(self, found, candidate):
        patcher = self.patcher
        state = patcher.snapshot()
        patcher.forbidden = found["outputs"]
        patcher.costs = {}
        made = len(patcher.instances)
        made_nets = set(patcher.nets)
        try:
            reference = patcher.resolve(candidate)
        finally:
            patcher.forbidden = set()
        records = patcher.instances[made:]
        fresh = set(patcher.nets) - made_nets
        references = [reference] + [item for record in records for item in record["pins"].values()]
        nets = set()
        for item in references:
            if "old" in item:
                nets.add(item["old"])
            elif "new" in item and item["new"] not in fresh:
                nets.add(item["new"])
        loop = found["net"] in nets and reference.get("old") == found["net"] or self.closes_loop(found, nets)
        after = patcher.snapshot()
        patcher.restore(state)
        if loop:
            return None
        return len(records), reference, after

    def best_for(self, found):
        care = found["care"]
        target = found["target"]
        candidates = {CONST0, CONST1}
        for key in found["fixed"]:
            if key in self.new_data:
                candidates.update(self.new_cone(key))
        valid = []
        for candidate in candidates:
            if (found["net"], candidate) in self.banned:
                continue
            value = self.mask if candidate == CONST1 else self.new_values.get(candidate, 0)
            if (value ^ target) & care == 0:
                valid.append((self.patcher.copy_cost(candidate) if candidate not in (CONST0, CONST1) else 0, candidate))
        best = None
        for cost, candidate in sorted(valid)[:self.tries]:
            result = self.trial(found, candidate)
            if result is not None and (best is None or result[0] < best[0]):
                best = (result[0], candidate, result[1], result[2])
        return best

    def saving(self, fixed):
        return sum(self.patcher.copy_cost(self.new_data[key]) for key in fixed if key in self.new_data)

    def run(self, log):
        while self.changed:
            points = set()
            for key in self.changed:
                if key[0] is not None and key[0] not in self.old.instances:
                    continue
                points.update(levels_behind(self.work, self.endpoint_net(key), self.depth))
            choice = None
            for net in sorted(points):
                if net in (CONST0, CONST1) or net not in self.old.drivers:
                    continue
                found = self.evaluate(net)
                if found is None:
                    continue
                best = self.best_for(found)
                if best is None:
                    continue
                cost = best[0]
                if cost and cost >= self.saving(found["fixed"]):
                    continue
                # on a tie the point nearest the endpoints, as it frees the most old gates
                score = (cost / len(found["fixed"]), -len(found["fixed"]), cost, -found["level"], net)
                if choice is None or score < choice[0]:
                    choice = (score, found, best)
            if choice is None:
                break
            _, found, (cost, candidate, reference, after) = choice
            self.apply(found, candidate, reference, after)
            self.done.append({"net": found["net"], "substitute": candidate, "cells": cost,
                              "fixed": [endpoint_text(key) for key in found["fixed"]],
                              "touched": sorted(endpoint_text(key) for key in found["touched"])})
            log.append(f"substitution: {found['net']} -> {candidate}, {cost} cells, fixes {len(found['fixed'])} endpoints")
            log += [f"  fixed    {endpoint_text(key)}" for key in found["fixed"]]
            self.rebuild()

    def endpoint_net(self, key):
        instance, pin = key
        if instance is None:
            return self.work.port_net(pin)
        return self.work.instances[instance][1].get(pin)

    def apply(self, found, candidate, reference, after):
        patcher = self.patcher
        patcher.restore(after)
        for instance, pin in self.work.loads.get(found["net"], ()):
            if instance is None:
                patcher.rewires.append({"port": pin, "net": reference})
                continue
            master, _ = self.work.instances[instance]
            if pin in self.work.cells[master].scan_pins or instance not in self.old.instances:
                continue
            patcher.rewires.append({"inst": instance, "pin": pin, "net": reference})



def endpoint_json(key):
    instance, pin = key
    return {"port": pin} if instance is None else {"inst": instance, "pin": pin}


def endpoint_text(key):
    instance, pin = key
    return f"port {pin}" if instance is None else f"{instance}/{pin}"


def clock_like_for(new, new_values, new_clocks, register, old_clock_index):
    clock_nets = [net for (instance, pin), net in new_clocks.items() if instance == register]
    if not clock_nets:
        return None
    value = new_values.get(clock_nets[0])
    candidates = old_clock_index.get(value, [])
    candidates = [name for name in candidates if name in new.instances] or candidates
    if not candidates:
        return None
    return min(candidates, key=lambda name: hierarchy_distance(register, name))


def build_patch(old, new, simulator, report, banned=(), substitutions=None, rectify=True):
    started = time.time()
    old_values, old_undriven = simulator.run(old)
    new_values, new_undriven = simulator.run(new)
    report.append(f"simulation: {simulator.width} patterns, {time.time() - started:.1f} s")
    if old_undriven or new_undriven:
        report.append(f"undriven nets: old {len(old_undriven)}, new {len(new_undriven)}")

    old_data, old_clocks = old.endpoints()
    new_data, new_clocks = new.endpoints()
    changed = []
    for key, net in sorted(new_data.items(), key=lambda item: endpoint_text(item[0])):
        if key not in old_data:
            changed.append((key, "added"))
        elif old_values[old_data[key]] != new_values[net]:
            changed.append((key, "changed"))
    old_only = sorted((key for key in old_data if key not in new_data), key=endpoint_text)

    old_registers = {name for name, (master, _) in old.instances.items() if old.cells[master].kind == "seq"}
    new_registers = {name for name, (master, _) in new.instances.items() if new.cells[master].kind == "seq"}
    removed_registers = sorted(old_registers - new_registers)
    added_instances = sorted(name for name in new.instances
                             if name not in old.instances and new.cells[new.instances[name][0]].kind in ("seq", "macro"))

    old_clock_index = defaultdict(list)
    for (instance, pin), net in old_clocks.items():
        if instance in old_registers:
            old_clock_index[old_values[net]].append(instance)

    patcher = Patcher(old, new, old_values, new_values, simulator.mask)
    clock_records = []
    for register in added_instances:
        like = clock_like_for(new, new_values, new_clocks, register, old_clock_index)
        if like is None:
            raise SystemExit(f"error: no register of the old netlist shares the clock of {register}")
        clock_records.append({"register": register, "clock_like": like})
        patcher.add_register(register, like)
    for key, net in new_clocks.items():
        if key in old_clocks and old_values[old_clocks[key]] != new_values[net]:
            like = clock_like_for(new, new_values, new_clocks, key[0], old_clock_index)
            clock_records.append({"register": key[0], "pin": key[1], "clock_like": like, "existing": True})
            patcher.rewires.append({**endpoint_json(key), "net": {"clock": like}})

    substitution_log = []
    remaining = {key for key, how in changed}
    if rectify and changed:
        started_rectify = time.time()
        rectifier = Rectifier(old, new, patcher, simulator, new_values, new_data, set(banned))
        rectifier.run(substitution_log)
        remaining = rectifier.changed
        if substitutions is not None:
            substitutions += rectifier.done
        substitution_log.append(f"substitutions: {len(rectifier.done)}, {len(remaining)} endpoints left for cone copies, "
                                f"{time.time() - started_rectify:.1f} s")
    for key, how in changed:
        if key[0] in added_instances or key not in remaining:
            continue
        patcher.rewires.append({**endpoint_json(key), "net": patcher.resolve(new_data[key])})

    masters = Counter(record["master"] for record in patcher.instances)
    edits = {
        "instances": patcher.instances,
        "nets": patcher.nets,
        "rewire": patcher.rewires,
        "changed_endpoints": [{**endpoint_json(key), "change": how} for key, how in changed],
        "removed_registers": removed_registers,
        "old_only_endpoints": [endpoint_json(key) for key in old_only if key[0] not in removed_registers],
        "clock": clock_records,
        "summary": {
            "changed_endpoints": len(changed),
            "added_registers": len(added_instances),
            "removed_registers": len(removed_registers),
            "added_instances": len(patcher.instances),
            "added_logic": sum(1 for record in patcher.instances if record["kind"] == "logic"),
            "added_by_master": dict(sorted(masters.items())),
            "new_nets": len(patcher.nets),
            "reused_nets": len(patcher.reused),
            "inverted_reuses": patcher.inverted,
            "rewires": len(patcher.rewires),
        },
    }
    report.append(f"endpoints: new {len(new_data)} data, {len(new_clocks)} clock; old {len(old_data)} data, {len(old_clocks)} clock")
    report.append(f"changed endpoints: {len(changed)}")
    for key, how in changed:
        report.append(f"  {how:8} {endpoint_text(key)}")
    report.append(f"removed registers: {len(removed_registers)}")
    for name in removed_registers:
        report.append(f"  {name}")
    for key in old_only:
        if key[0] not in removed_registers:
            report.append(f"  old only: {endpoint_text(key)}")
    for record in clock_records:
        report.append(f"clock of {record['register']} like {record['clock_like']}")
    report += substitution_log
    report.append(f"added instances: {len(patcher.instances)} ({edits['summary']['added_logic']} logic)")
    for master, count in sorted(masters.items()):
        report.append(f"  {count:5} {master}  {count * old.cells[master].area:9.1f} um2")
    logic_area = sum(old.cells[r["master"]].area for r in patcher.instances if r["kind"] == "logic")
    register_area = sum(old.cells[r["master"]].area for r in patcher.instances if r["kind"] != "logic")
    report.append(f"added area: {logic_area + register_area:.1f} um2 ({logic_area:.1f} logic, {register_area:.1f} registers)")
    report.append(f"reused nets of the old netlist: {len(patcher.reused)} ({patcher.inverted} through a new inverter)")
    report.append(f"new nets: {len(patcher.nets)}, rewires: {len(patcher.rewires)}")
    return edits, new_values, new_data, new_clocks


# proof

def patched_design(old, edits):
    design = copy.copy(old)
    design.alias = dict(old.alias)
    design.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for record in edits.get("instances", []):
        design.instances[record["name"]] = (record["master"], {})
    for record in edits.get("instances", []):
        pins = design.instances[record["name"]][1]
        for pin, reference in record["pins"].items():
            pins[pin] = net_of(reference, design)
    for rewire in edits.get("rewire", []):
        net = net_of(rewire["net"], design)
        if "port" in rewire:
            design.alias[rewire["port"]] = net
        else:
            design.instances[rewire["inst"]][1][rewire["pin"]] = net
    for name in edits.get("removed_registers", []):
        design.instances.pop(name, None)
    design.index()
    return design


def truth_table(function, count):
    # minterms of a cell function, input 0 as the most significant column
    rows = 1 << count
    columns = []
    for position in range(count):
        shift = count - 1 - position
        columns.append(sum(1 << row for row in range(rows) if row >> shift & 1))
    mask = (1 << rows) - 1
    value = function(columns, mask) & mask
    return [format(row, f"0{count}b") for row in range(rows) if value >> row & 1]


class BlifWriter:
    def __init__(self, design):
        self.design = design
        self.names = {CONST0: "const0", CONST1: "const1"}
        self.inputs = {}
        self.outputs = {}
        self.lines = [".names const0", ".names const1", "1"]
        self.driven = {CONST0, CONST1}
        self.used = set()
        self.fanin = {}

    def net(self, net):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
        self.used.add(net)
        return self.names[net]

    def add_input(self, key, net):
        # inputs and outputs get their names when both netlists are known
        if key in self.inputs:
            raise SystemExit(f"error: input {key} appears twice")
        self.inputs[key] = net
        self.driven.add(net)
        self.fanin[self.net(net)] = [("input", key)]

    def add_table(self, inputs, output, rows):
        self.driven.add(output)
        self.fanin[self.net(output)] = inputs
        self.lines.append(" ".join([".names"] + inputs + [self.net(output)]))
        self.lines += [f"{row} 1" if inputs else "1" for row in rows]

    def support(self, key):
        found = set()
        seen = set()
        stack = [self.net(self.outputs[key])]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for item in self.fanin.get(name, []):
                if isinstance(item, tuple):
                    found.add(item[1])
                else:
                    stack.append(item)
        return found

    def build(self, holds):
        design = self.design
        for port, direction in sorted(design.ports.items()):
            if direction != "input":
                continue
            net = design.port_net(port)
            if net in self.driven:
                continue
            if port in holds:
                self.add_table([], net, [""] if holds[port] else [])
                self.driven.add(net)
            else:
                self.add_input(f"port:{port}", net)
        for name, (master, pins) in sorted(design.instances.items()):
            cell = design.cells[master]
            if cell.kind == "tie":
                for pin in cell.outputs:
                    if pin in pins:
                        self.add_table([], pins[pin], [""] if cell.constant == CONST1 else [])
            elif cell.kind == "comb":
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    variables, function = cell.functions[pin]
                    inputs = []
                    for variable in variables:
                        net = pins.get(variable)
                        inputs.append(self.net(net) if net is not None else self.undriven(f"{name}/{variable}"))
                    self.add_table(inputs, pins[pin], truth_table(function, len(variables)))
            else:
                state = None
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    function = cell.functions.get(pin)
                    if cell.state and function and all(variable in cell.state for variable in function[0]):
                        if state is None:
                            state = f"state:{name}"
                            self.add_input(state, state)
                        inputs = []
                        for variable in function[0]:
                            if variable == cell.state[0]:
                                inputs.append(self.net(state))
                            else:
                                inverted = f"{state}:{variable}"
                                if inverted not in self.driven:
                                    self.add_table([self.net(state)], inverted, ["0"])
                                inputs.append(self.net(inverted))
                        self.add_table(inputs, pins[pin], truth_table(function[1], len(inputs)))
                    else:
                        self.add_input(f"pin:{name}/{pin}", pins[pin])
        data, _ = design.endpoints()
        for key, net in data.items():
            self.outputs[key] = net
            self.net(net)
        for net in sorted(self.used - self.driven):
            self.add_input(f"undriven:{net}", net)
        return data

    def undriven(self, key):
        net = f"undriven:{key}"
        if net not in self.driven:
            self.add_input(net, net)
        return self.net(net)

    def write(self, path, model, input_names, output_names, skip=()):
        # plain numbered names, since ABC gathers names with brackets into buses
        outputs = [key for key in sorted(self.outputs, key=output_names.get) if key not in skip]
        lines = [f".model {model}", ".inputs " + " ".join(input_names[key] for key in sorted(input_names, key=input_names.get)),
                 ".outputs " + " ".join(output_names[key] for key in outputs)]
        for key in sorted(input_names, key=input_names.get):
            if key in self.inputs:
                lines += [f".names {input_names[key]} {self.net(self.inputs[key])}", "1 1"]
        lines += self.lines
        for key in outputs:
            lines += [f".names {self.net(self.outputs[key])} {output_names[key]}", "1 1"]
        Path(path).write_text("\n".join(lines + [".end"]) + "\n")


def run_cec(old_path, new_path, seconds, conflicts):
    environment = dict(os.environ, TERM="dumb", TMPDIR="/tmp")
    command = f"cec -T {seconds} -C {conflicts} {old_path} {new_path}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                env=environment, timeout=seconds * 3 + 60)
    except subprocess.TimeoutExpired:
        return "undecided", "yosys-abc did not finish", None, {}
    except OSError as error:
        return "undecided", f"yosys-abc cannot run: {error}", None, {}
    text = result.stdout + result.stderr
    if result.returncode != 0:
        return "undecided", text, None, {}
    text = text.replace("\r", "")
    if re.search(r"Networks are equivalent", text) and not re.search(r"NOT EQUIVALENT|UNDECIDED", text):
        return "equal", text, None, {}
    if "NOT EQUIVALENT" not in text:
        return "undecided", text, None, {}
    failing = None
    match = re.search(r"Verification failed for at least \d+ outputs?:\s*(\S+)", text)
    if match:
        failing = match.group(1).rstrip(",.")
    vector = {}
    match = re.search(r"INPUT:(.*?)\.\s+OUTPUT:", text, re.S)
    if match:
        for item in match.group(1).split(","):
            name, _, value = item.partition("=")
            value = re.fullmatch(r"\s*1'[hb]([01])\s*", value)
            if value:
                vector[name.strip()] = int(value.group(1))
    return "different", text, failing, vector


def prove(old, new, edits, holds, directory, tag, seconds, conflicts, limit=1):
    directory.mkdir(parents=True, exist_ok=True)
    patched = patched_design(old, edits)
    old_writer = BlifWriter(patched)
    new_writer = BlifWriter(new)
    old_writer.build(holds)
    new_writer.build(holds)
    missing = set(new_writer.outputs) - set(old_writer.outputs)
    extra = set(old_writer.outputs) - set(new_writer.outputs)
    if missing or extra:
        return "undecided", f"endpoints differ: {len(missing)} missing after the patch, {len(extra)} left over", []
    keys = sorted(set(old_writer.inputs) | set(new_writer.inputs))
    input_names = {key: f"i{index}" for index, key in enumerate(keys)}
    endpoints = sorted(new_writer.outputs, key=endpoint_text)
    output_names = {key: f"o{index}" for index, key in enumerate(endpoints)}
    (directory / f"{tag}_names.txt").write_text(
        "".join(f"{input_names[key]} {key}\n" for key in keys)
        + "".join(f"{output_names[key]} {endpoint_text(key)}\n" for key in endpoints))
    by_name = {name: key for key, name in input_names.items()}
    by_output = {name: key for key, name in output_names.items()}

    # more counterexamples for the round, each with the outputs already failing left out
    found = []
    first = None
    for attempt in range(limit):
        suffix = f"_{attempt}" if attempt else ""
        old_path = directory / f"{tag}{suffix}_old.blif"
        new_path = directory / f"{tag}{suffix}_new.blif"
        skip = {endpoint for endpoint, _ in found}
        old_writer.write(old_path, "patched", input_names, output_names, skip)
        new_writer.write(new_path, "new", input_names, output_names, skip)
        status, text, failing, vector = run_cec(old_path, new_path, seconds, conflicts)
        if first is None:
            first = (status, text)
        if status != "different":
            break
        endpoint = by_output.get(failing)
        if endpoint is None:
            if not found:
                return "undecided", f"failing output {failing} not understood", []
            break
        support = old_writer.support(endpoint) | new_writer.support(endpoint)
        vector = {by_name[name]: value for name, value in vector.items() if by_name.get(name) in support}
        if not vector:
            if not found:
                return "undecided", f"no counterexample given for {endpoint_text(endpoint)}", []
            break
        found.append((endpoint, vector))
    return first[0], first[1], [(endpoint_text(endpoint), vector) for endpoint, vector in found]


def last_lines(text):
    lines = [line.strip() for line in text.strip().splitlines() if line.strip()]
    return " / ".join(lines[-2:]) or "no output"


def variations(vector, count, seed):
    generator = random.Random(seed)
    names = sorted(vector)
    result = [dict(vector)]
    for _ in range(count):
        varied = dict(vector)
        for name in generator.sample(names, min(len(names), generator.randint(1, 3))):
            varied[name] ^= 1
        result.append(varied)
    return result


# self-check

def dead_instances(design):
    loads = defaultdict(int)
    for net, items in design.loads.items():
        loads[net] = len(items)
    dead = set()
    queue = list(design.instances)
    while queue:
        name = queue.pop()
        if name in dead:
            continue
        master, pins = design.instances[name]
        cell = design.cells[master]
        if cell.kind not in ("comb", "tie"):
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(loads[net] for net in outputs):
            continue
        dead.add(name)
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None:
                continue
            loads[net] -= 1
            if loads[net] == 0:
                driver = design.drivers.get(net)
                if driver and driver[0] is not None:
                    queue.append(driver[0])
    return dead


def net_of(reference, design):
    if "const" in reference:
        return CONST1 if reference["const"] else CONST0
    if "clock" in reference:
        master, pins = design.instances[reference["clock"]]
        cell = design.cells[master]
        return pins[sorted(cell.clock_pins)[0]]
    return reference.get("old", reference.get("new"))


def self_check(old, edits, simulator, new_values, new_data, new_clocks, report):
    before = dead_instances(old)
    old_nets = set(old.drivers) | set(old.loads)
    failures = []
    for name in edits.get("nets", []):
        if name in old_nets:
            failures.append(f"new net {name} already exists in the old netlist")
    edits = {key: edits.get(key, []) for key in ("instances", "nets", "rewire", "removed_registers")}
    made_nets = set(edits["nets"])
    references = [reference for record in edits["instances"] for reference in record["pins"].values()]
    references += [rewire["net"] for rewire in edits["rewire"]]
    for reference in references:
        if "old" in reference and reference["old"] not in old_nets:
            failures.append(f"net {reference['old']} is not in the old netlist")
        if "new" in reference and reference["new"] not in made_nets:
            failures.append(f"net {reference['new']} is not among the new nets")
        if "clock" in reference and reference["clock"] not in old.instances:
            failures.append(f"clock register {reference['clock']} is not in the old netlist")
    for rewire in edits["rewire"]:
        if "inst" in rewire and rewire["inst"] not in old.instances:
            failures.append(f"rewired instance {rewire['inst']} is not in the old netlist")
    if failures:
        report.append(f"self-check: {len(failures)} failures in the edit list itself")
        return [], failures
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for record in edits["instances"]:
        if record["name"] in instances:
            failures.append(f"new instance {record['name']} already exists")
        instances[record["name"]] = (record["master"], {})
    original = old.instances
    old.instances = instances
    try:
        for record in edits["instances"]:
            pins = instances[record["name"]][1]
            for pin, reference in record["pins"].items():
                pins[pin] = net_of(reference, old)
        for rewire in edits["rewire"]:
            net = net_of(rewire["net"], old)
            if "port" in rewire:
                old.alias[rewire["port"]] = net
            else:
                instances[rewire["inst"]][1][rewire["pin"]] = net
        for name in edits["removed_registers"]:
            instances.pop(name, None)
        old.index()
        after = dead_instances(old)
        removed = sorted(after - before)
        for name in removed:
            instances.pop(name)
        old.index()
        values, _ = simulator.run(old)
        data, clocks = old.endpoints()
    finally:
        old.instances = original
    for key, net in new_data.items():
        if key not in data:
            failures.append(f"endpoint {endpoint_text(key)} missing after the patch")
        elif values[data[key]] != new_values[net]:
            failures.append(f"endpoint {endpoint_text(key)} differs after the patch")
    for key, net in new_clocks.items():
        if key not in clocks:
            failures.append(f"clock {endpoint_text(key)} missing after the patch")
        elif values[clocks[key]] != new_values[net]:
            failures.append(f"clock {endpoint_text(key)} differs after the patch")
    for key in data:
        if key not in new_data:
            failures.append(f"endpoint {endpoint_text(key)} left over after the patch")
    report.append(f"self-check: {len(removed)} instances swept, {len(failures)} failures")
    return removed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--check", nargs="?", const=True, default=False,
                        help="check the edit list made, or the one in the given file")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-dir", help="where the netlists for the equivalence check are written")
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("--cec-seconds", type=int, default=600)
    parser.add_argument("--cec-conflicts", type=int, default=1000000)
    parser.add_argument("--cex-per-round", type=int, default=8)
    parser.add_argument("--no-substitution", action="store_true", help="copy the cone of every changed endpoint")
    args = parser.parse_args()
    started = time.time()

    cells = read_cells(args.liberty, macro=False)
    for path in args.macro_liberty:
        cells.update(read_cells(path, macro=True))
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    old = Design(args.old, cells, holds)
    new = Design(args.new, cells, holds)
    for port in holds:
        if port not in old.ports or port not in new.ports:
            raise SystemExit(f"error: held port {port} is missing from a netlist")
    report = [f"old {args.old}: {len(old.instances)} instances", f"new {args.new}: {len(new.instances)} instances"]
    simulator = Simulator(args.patterns, args.seed)

    if args.proof_dir:
        proof_dir = Path(args.proof_dir)
    elif args.out:
        proof_dir = Path(args.out).resolve().parent / "eco_proof"
    else:
        proof_dir = Path(tempfile.mkdtemp(prefix="eco_proof_", dir="/tmp"))
    proof = [f"proof netlists in {proof_dir}"]
    proved = False
    status = 0

    if args.check is not True and args.check:
        edits, new_values, new_data, new_clocks = build_patch(old, new, simulator, report, rectify=False)
        edits = json.load(open(args.check))
        report.append(f"checking the edit list {args.check}")
        outcome, text, found = prove(old, new, edits, holds, proof_dir, "given", args.cec_seconds, args.cec_conflicts)
        if outcome == "equal":
            proved = True
            proof.append("proved equal by ABC cec")
        elif outcome == "different":
            proof.append(f"FAIL the edit list is not equivalent, {found[0][0]} differs")
        else:
            proof.append(f"FAIL ABC cec undecided: {last_lines(text)}")
    else:
        # random patterns miss rare conditions, so every patch is proved and each
        # counterexample goes back into the patterns until the proof holds
        pristine = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
        seen = set()
        banned = set()
        for round_number in range(1, args.rounds + 1):
            old.instances = {name: (master, dict(pins)) for name, (master, pins) in pristine.items()}
            round_report = list(report)
            substitutions = []
            edits, new_values, new_data, new_clocks = build_patch(old, new, simulator, round_report, banned, substitutions,
                                                                  not args.no_substitution)
            changed = edits["summary"]["changed_endpoints"]
            outcome, text, found = prove(old, new, edits, holds, proof_dir, f"round{round_number}",
                                         args.cec_seconds, args.cec_conflicts, args.cex_per_round)
            if outcome == "equal":
                line = f"round {round_number}: {changed} changed endpoints, equal"
            elif outcome == "different":
                failing = found[0][0]
                more = f" (and {len(found) - 1} more)" if len(found) > 1 else ""
                line = f"round {round_number}: {changed} changed endpoints, {failing} differs{more}"
            else:
                line = f"round {round_number}: {changed} changed endpoints, undecided"
            proof.append(line)
            print(line, file=sys.stderr, flush=True)
            if outcome == "equal":
                proved = True
                proof.append(f"proved equal by ABC cec after {round_number} rounds")
                break
            if outcome == "undecided":
                proof.append(f"FAIL ABC cec undecided: {last_lines(text)}")
                break
            keys = {(failing, tuple(sorted(vector.items()))) for failing, vector in found}
            if keys <= seen:
                proof.append(f"FAIL no new counterexample for {failing}")
                break
            seen |= keys
            # a substitution with a refuted endpoint behind it is not tried again
            failing_endpoints = {name for name, _ in found}
            for item in substitutions:
                if failing_endpoints & set(item["touched"]):
                    banned.add((item["net"], item["substitute"]))
                    proof.append(f"  refuted substitution {item['net']} -> {item['substitute']}")
            for index, (failing, vector) in enumerate(found):
                for item in variations(vector, 15, f"{args.seed}:{round_number}:{index}"):
                    simulator.add_vector(item)
        else:
            proof.append(f"FAIL not proved equal after {args.rounds} rounds")
        report = round_report
    report += proof
    if not proved:
        status = 1
        for line in proof:
            if line.startswith("FAIL"):
                print(line)

    if args.check:
        removed, failures = self_check(old, edits, simulator, new_values, new_data, new_clocks, report)
        edits["removed"] = removed
        for failure in failures[:50]:
            print(f"FAIL {failure}")
        if len(failures) > 50:
            print(f"FAIL ... {len(failures) - 50} more")
        if failures:
            status = 1
        elif proved:
            print("PASS every endpoint of the patched netlist matches the new netlist")
    report.append(f"run time: {time.time() - started:.1f} s")
    edits.setdefault("summary", {})["run_time_s"] = round(time.time() - started, 1)

    if args.out and (args.check is True or not args.check):
        if proved:
            Path(args.out).write_text(json.dumps(edits, indent=1) + "\n")
        else:
            Path(args.out).unlink(missing_ok=True)
    text = "\n".join(report) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
