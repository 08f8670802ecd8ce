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
partitions = ["u_band0", "u_band1", "u_band2", "u_band3"]
checks = ["setup", "hold"]
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_enable.tcl")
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
if missing:
    failures.append("not measured, missing " + " ".join(missing))

row = re.compile(r"^gate (\S+) (setup|hold) start (\S+) clock (\S+) period (\S+) launch_edge (\S+) launch (\S+) "
                 r"capture_edge (\S+) capture (\S+) slack (\S+)$", re.M)
rows = {}
for mode, sdc in modes.items():
    for role, (corner, libs) in corners.items():
        if missing:
            break
        log = os.path.join(args.out, f"{mode}_{role}.log")
        environment = {
            "CHECK_LIBS": " ".join(libs),
            "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
            "CHECK_TOP": "scafell_bb",
            "CHECK_SPEF": f"{args.top_parasitics}/{corner}.spef {args.band_parasitics}/{corner}.spef",
            "CHECK_PARTITIONS": " ".join(partitions),
            "CHECK_SDC": sdc,
        }
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                     env={**os.environ, **environment})
        text = open(log).read()
        if status != 0 or re.search(r"^Error", text, re.M):
            failures.append(f"{mode} {role} session failed, see {log}")
            continue
        for match in row.finditer(text):
            band, check, start, clock = match.group(1, 2, 3, 4)
            period, launch_edge, launch, capture_edge, capture, slack = map(float, match.groups()[4:])
            rows[(band, mode, role, check)] = (start, clock, period, launch_edge, launch, capture_edge, capture, slack)

# table
say(f"{'partition':10} {'mode':6} {'corner':6} {'check':6} {'clock':9} {'launch':>8} {'capture':>8} {'slack':>8}")
for band in partitions:
    for mode in modes:
        for role in corners:
            for check in checks:
                found = rows.get((band, mode, role, check))
                if not found:
                    say(f"{band:10} {mode:6} {role:6} {check:6} not measured")
                    failures.append(f"{band} {mode} {role} {check} missing")
                    continue
                start, clock, period, launch_edge, launch, capture_edge, capture, slack = found
                say(f"{band:10} {mode:6} {role:6} {check:6} {clock:9} {launch:8.3f} {capture:8.3f} {slack:+8.3f}")
                # the gate opens on the cycle after the grant, so setup closes one period on and hold at the launch edge
                cycles = (capture_edge - launch_edge) / period
                if abs(cycles - (1 if check == "setup" else 0)) > 1e-3:
                    failures.append(f"{band} {mode} {role} {check} captured {cycles:g} cycles after launch")
                if slack < 0:
                    failures.append(f"{band} {mode} {role} {check} {slack:+.3f} ns")
say("launch is the clock arrival at the sequencer flop u_seq.region_en[n], capture at u_bandn/u_region_gate, in ns")

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-gate-enable FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-gate-enable PASS")
