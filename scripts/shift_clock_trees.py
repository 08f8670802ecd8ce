#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--band-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--log", required=True, help="output of shift_clock_sinks.tcl")
args = parser.parse_args()

partitions = ["u_band0", "u_band1", "u_band2", "u_band3"]
outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
name_token = r"(\\\S+\s|[^\s().,]+)"


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    pins, drivers, cells = {}, {}, {}
    for cell, instance, body in re.findall(rf"^\s*(\w+)\s+{name_token}\s*\((.*?)\);", text, re.M | re.S):
        instance = clean(instance)
        cells[instance] = cell
        pins[instance] = {pin: clean(net) for pin, net in re.findall(rf"\.(\w+)\(\s*{name_token}\s*\)", body)}
        for pin, net in pins[instance].items():
            if pin in outputs:
                drivers[net] = instance
    return pins, drivers, cells


# clock port or clock mux behind a net, back through buffers, inverters and clock gates
def clock_root(netlist, net):
    pins, drivers, cells = netlist
    for _ in range(64):
        instance = drivers.get(net)
        if instance is None:
            return net
        cell = cells[instance]
        if re.match(r"sg13g2_mux2_", cell):
            return clock_root(netlist, pins[instance]["A0"]) + " mux"
        if re.match(r"sg13g2_(s?lgcp|buf|inv)_", cell):
            net = pins[instance]["CLK" if "lgcp" in cell else "A"]
            continue
        return f"{cell} {instance}"
    return "unresolved"


band = read_netlist(args.band_netlist)
top = read_netlist(args.top_netlist)
roots = {}


def tree(pin):
    if pin in roots:
        return roots[pin]
    group, _, local = pin.partition("/") if pin.split("/")[0] in partitions else ("top", "", pin)
    instance, _, name = local.rpartition("/")
    if name not in ("CLK", "A_CLK", "B_CLK"):
        name = {"A": "A_CLK", "B": "B_CLK"}.get(name.split("_")[0], "CLK")
    netlist = band if group != "top" else top
    net = netlist[0].get(instance, {}).get(name)
    roots[pin] = (group, clock_root(netlist, net) if net else "unresolved")
    return roots[pin]


text = open(args.log).read()
if re.search(r"^Error", text, re.M):
    sys.exit(f"shift-clocks: the timing session failed, see {args.log}")
groups = defaultdict(list)
for pin, early, late in re.findall(r"^sink (\S+) (\S+) (\S+)$", text, re.M):
    group, root = tree(pin)
    groups[(group, root)].append(float(late))
    groups[(group, "all")].append(float(late))
    groups[("all", "all")].append(float(late))
if not groups:
    sys.exit(f"shift-clocks: no test_clk sink in {args.log}")
unresolved = [pin for pin, (group, root) in roots.items() if root == "unresolved"]
if unresolved:
    sys.exit(f"shift-clocks: no clock root found for {len(unresolved)} sinks, first {unresolved[0]}")
for (group, root), times in sorted(groups.items()):
    print(f"sinks {group:8} {root:14} {len(times):6d} {min(times):.3f} {max(times):.3f} skew {max(times) - min(times):.3f}")

crossings = defaultdict(lambda: [0, None, None])
for start, end, slack in re.findall(r"^hold (\S+) (\S+) (\S+)$", text, re.M):
    start_tree = tree(start) if "/" in start else ("port", start.split("[")[0])
    end_tree = tree(end) if "/" in end else ("port", end.split("[")[0])
    kind = "scan" if end.endswith("/SCD") else "port" if "/" not in end else "data"
    key = tuple(re.sub(r"u_band\d", "band", " ".join(side)) for side in (start_tree, end_tree)) + (kind,)
    entry = crossings[key]
    entry[0] += 1
    if entry[1] is None or float(slack) < entry[1]:
        entry[1], entry[2] = float(slack), f"{start} -> {end}"
for (start, end, kind), (count, slack, path) in sorted(crossings.items(), key=lambda item: item[1][1]):
    print(f"hold {kind:4} {start:18} to {end:18} {count:6d} endpoints, worst {slack:+.3f} ns {path}")
