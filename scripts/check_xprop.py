#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--netlists", nargs="*", default=[], help="partition netlist first")
parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
parser.add_argument("--simulate-netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def simulate(view, files, command):
    listing = os.path.join(args.out, f"{view}.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [args.bench]) + "\n")
    log = os.path.join(args.out, f"{view}.log")
    with open(log, "w") as handle:
        subprocess.call(shlex.split(command.format(files=listing, top="xprop_tb")), stdout=handle,
                        stderr=subprocess.STDOUT, cwd=args.out)
    text = open(log).read()
    summary = re.search(r"^XPROP samples (\d+) unknown (\d+) signals (\d+)", text, re.M)
    if not summary or int(summary.group(1)) == 0:
        say(f"scafell_bb {view} control outputs after reset not measured, see {log}")
        failures.append(f"{view} simulation did not finish")
        return
    names = re.findall(r"^XPROP unknown (\S+) at (\d+) ps", text, re.M)
    if names:
        say(f"scafell_bb {view} control outputs unknown after reset: "
            + ", ".join(f"{name} at {int(time) / 1000:.1f} ns" for name, time in names))
        failures.append(f"{view} {len(names)} control outputs unknown")
    else:
        say(f"scafell_bb {view} control outputs known on all {summary.group(1)} samples after reset")


simulate("rtl", args.models + args.rtl, args.simulate)

missing = [path for path in args.netlists if not os.path.exists(path)]
if missing:
    say(f"scafell_bb netlist control outputs after reset not measured, missing {' '.join(missing)}")
    failures.append("netlist not measured")
elif args.netlists:
    simulate("netlist", args.models + args.netlists, args.simulate_netlist)

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-xprop FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-xprop PASS")
