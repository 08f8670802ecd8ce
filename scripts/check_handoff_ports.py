#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tool", required=True, help="command that runs a script that reads LEF")
parser.add_argument("--handoff", required=True)
parser.add_argument("--lefs", action="append", nargs="+", required=True, metavar="LEVEL FILE",
                    help="a level and the LEFs of the cells and macros it holds")
parser.add_argument("--libs", action="append", nargs="+", required=True, metavar="LEVEL FILE",
                    help="a level and the Liberty files its netlist links against")
parser.add_argument("--out", required=True)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_ports.tcl")
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


cell_lefs = {entry[0]: entry[1:] for entry in args.lefs}
cell_libs = {entry[0]: entry[1:] for entry in args.libs}
for level in cell_lefs:
    lefs, libs = cell_lefs[level], cell_libs.get(level, [])
    folder = os.path.join(args.handoff, level)
    abstract = os.path.join(folder, f"{level}.lef")
    netlist = os.path.join(folder, f"{level}.v")
    models = [os.path.join(folder, f"{level}_{corner}.lib") for corner in ("slow", "typ", "fast")]
    missing = [path for path in [abstract, netlist] + models + lefs + libs if not os.path.exists(path)]
    if missing:
        failures.append(f"{level} not checked, missing {' '.join(missing)}")
        continue
    log = os.path.join(args.out, f"{level}.log")
    environment = {"PORTS_DESIGN": level, "PORTS_LEFS": " ".join(lefs + [abstract]), "PORTS_LIBS": " ".join(libs),
                   "PORTS_NETLIST": netlist, "PORTS_MODELS": " ".join(models)}
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.tool) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M):
        failures.append(f"{level} session failed, see {log}")
        continue
    views = {}
    for source, name, direction in re.findall(r"^(netlist|lef|liberty:\S+) (\S+) (\S+)$", text, re.M):
        views.setdefault(source, {})[name] = direction
    ports = views.get("netlist", {})
    if not ports:
        failures.append(f"{level} netlist has no ports")
        continue
    for source in ["lef"] + [f"liberty:{os.path.basename(model)}" for model in models]:
        found = views.get(source, {})
        absent = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        turned = sorted(name for name in set(ports) & set(found) if ports[name] != found[name])
        say(f"{level} {source}: {len(found)} ports, {len(absent)} absent, {len(extra)} not in the netlist, "
            f"{len(turned)} of another direction")
        if absent:
            failures.append(f"{level} {source} lacks {len(absent)} ports, first {absent[0]}")
        if extra:
            failures.append(f"{level} {source} has {len(extra)} ports that the netlist lacks, first {extra[0]}")
        for name in turned:
            failures.append(f"{level} {name} is {ports[name]} in the netlist and {found[name]} in {source}")
    say(f"{level} netlist: {len(ports)} ports")

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    for failure in failures:
        print(f"  {failure}")
    print("check-handoff-ports FAIL: " + "; ".join(failures[:3]) + ("" if len(failures) <= 3 else f" and {len(failures) - 3} more"))
    sys.exit(1)
print("check-handoff-ports PASS")
