#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--router", required=True, help="command that runs a timing script")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--band-netlist", required=True)
parser.add_argument("--band-parasitics", required=True, help="folder with one SPEF for each corner")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-parasitics", required=True)
parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

corners = {"slow": ("slow_1p08V_125C", args.slow_libs), "fast": ("fast_1p32V_m40C", args.fast_libs)}
modes = {"func": args.sdc[0], "shift": args.sdc[1]}
partitions = "u_band0 u_band1 u_band2 u_band3"
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


inputs = [args.band_netlist, args.top_netlist] + [
    os.path.join(folder, f"{corner}.spef") for folder in (args.band_parasitics, args.top_parasitics)
    for corner, _ in corners.values()]
missing = [path for path in inputs if not os.path.exists(path)]

for mode, sdc in modes.items():
    for role, (corner, libs) in corners.items():
        label = f"scafell_bb flat {mode} {role}"
        if missing:
            say(f"{label} setup and hold not measured")
            continue
        log = os.path.join(args.out, f"{mode}_{role}.log")
        environment = {
            "CHECK_LIBS": " ".join(libs),
            "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
            "CHECK_TOP": "scafell_bb",
            "CHECK_SPEF": f"{args.top_parasitics}/{corner}.spef {args.band_parasitics}/{corner}.spef",
            "CHECK_PARTITIONS": partitions,
            "CHECK_SDC": sdc,
        }
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                     env={**os.environ, **environment})
        text = open(log).read()
        setup = re.search(r"^worst slack max (\S+)", text, re.M)
        hold = re.search(r"^worst slack min (\S+)", text, re.M)
        if status != 0 or re.search(r"^Error", text, re.M) or not setup or not hold:
            say(f"{label} setup and hold not measured, see {log}")
            failures.append(f"{mode} {role} session failed")
            continue
        unannotated = re.search(r"Found (\d+) unannotated drivers", text)
        note = f", {unannotated.group(1)} drivers without parasitics" if unannotated else ""
        say(f"{label} worst setup slack {float(setup.group(1)):+.3f} ns, worst hold slack {float(hold.group(1)):+.3f} ns{note}")
        for kind, value in (("setup", setup), ("hold", hold)):
            if float(value.group(1)) < 0:
                failures.append(f"{mode} {role} {kind} {float(value.group(1)):+.3f} ns")

if missing:
    failures.append("not measured, missing " + " ".join(missing))

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-flat FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-flat PASS")
