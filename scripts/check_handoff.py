#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--timer", required=True, help="command that runs a timing script")
parser.add_argument("--handoff", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="LEVEL CORNER FILE",
                    help="the libraries that a level is timed with at one corner")
parser.add_argument("--levels", nargs="+", default=["bb_band", "scafell_bb"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The hand-off constraints count the port budgets from the mean arrival over the registers, and sign-off
# from the one register nearest that mean, so paths through the ports move by the distance between the two,
# scaled by up to 1.05 for the derates (1.1 here). Sign-off's own table gives that distance at each corner. On top of
# it come 1 ps for rounding (the written delays and sign-off's table), 1 ps between the router's timer,
# which measures the mean, and sign-off's (0.95 ps seen), and 1 ps for the reference register's own
# early-late spread against the mean spread (up to 2.1 ps seen in total on run 009's layouts).
base_tolerance = 0.003
derate_scale = 1.1
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
modes = ["func", "shift"]
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
libraries = {(entry[0], entry[1]): entry[2:] for entry in args.libs}
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def figures(path):
    worst = {}
    ends = {}
    sinks = {}
    references = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "sink":
            sinks.setdefault(fields[1], []).append(float(fields[3]))
        elif fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "slack":
            # sign-off's table also holds whether the end is a port and the startpoint
            if len(fields) > 5:
                del fields[3]
            side, role, slack, pin = fields[1:5]
            ends[(side, role, pin.replace("\\", ""))] = float(slack)
    offsets = [abs(time - sum(sinks[clock]) / len(sinks[clock])) for clock, time in references.items() if clock in sinks]
    return worst, ends, max(offsets, default=0.0)


def read_back(level, mode, corner):
    name = f"{level}_{mode}_{corner}"
    sdc = os.path.join(args.handoff, level, f"{name}.sdc")
    netlist = os.path.join(args.handoff, level, f"{level}.v")
    spef = os.path.join(args.handoff, level, f"{level}_{corner}.spef")
    reference = os.path.join(args.signoff, level, "timing", mode, corners[corner], "sta.tsv")
    missing = [path for path in (sdc, netlist, spef, reference) if not os.path.exists(path)]
    if (level, corner) not in libraries:
        missing.append(f"libraries of {level} at {corner}")
    if missing:
        failures.append(f"{name} not read, missing {' '.join(missing)}")
        return None
    log = os.path.join(args.out, f"{name}.log")
    table = os.path.join(args.out, f"{name}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = {"READ_LIBS": " ".join(libraries[(level, corner)]), "READ_NETLIST": netlist, "READ_TOP": level,
                   "READ_SPEF": spef, "READ_SDC": sdc, "READ_OUT": table}
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    constraints = text.partition("reading constraints")[2].partition("constraints read")[0]
    warnings = re.findall(r"^(?:Warning|Error).*$", constraints, re.M)
    if status != 0 or re.search(r"^Error", text, re.M) or not os.path.exists(table):
        failures.append(f"{name} could not be read, see {log}")
        return None
    if warnings:
        failures.append(f"{name} read with {len(warnings)} warnings, first: {warnings[0]}")
    worst, ends, _ = figures(table)
    signed_worst, signed_ends, offset = figures(reference)
    tolerance = base_tolerance + derate_scale * offset
    lost = sorted(key for key in signed_ends if key not in ends)
    if lost:
        groups = Counter(f"{side} {role}" for side, role, _ in lost)
        failures.append(f"{name} leaves {len(lost)} endpoints unconstrained that sign-off constrains "
                        f"({', '.join(f'{count} {group}' for group, count in sorted(groups.items()))}), "
                        f"first {lost[0][2]}")
    added = sum(1 for key in ends if key not in signed_ends)
    row = [level, mode, corner, f"{1000 * tolerance:.1f}"]
    for side in ("max", "min"):
        if side not in worst or side not in signed_worst:
            failures.append(f"{name} has no worst {side} slack")
            row += ["-", "-"]
            continue
        difference = worst[side] - signed_worst[side]
        row += [f"{worst[side]:+.3f}", f"{signed_worst[side]:+.3f}"]
        if abs(difference) > tolerance:
            failures.append(f"{name} worst {side} slack {worst[side]:+.4f} ns against sign-off's "
                            f"{signed_worst[side]:+.4f} ns, {1000 * difference:+.1f} ps")
    groups = Counter(f"{side}/{role}" for side, role, _ in ends)
    signed_groups = Counter(f"{side}/{role}" for side, role, _ in signed_ends)
    for group in sorted(set(groups) | set(signed_groups)):
        say(f"{name} {group}: {groups[group]} endpoints, sign-off {signed_groups[group]}")
    if added:
        say(f"{name} constrains {added} endpoints that sign-off does not")
    return row


rows = []
for level in args.levels:
    for mode in modes:
        for corner in corners:
            row = read_back(level, mode, corner)
            if row:
                rows.append(row)

say("")
say(f"{'level':<11} {'mode':<6} {'corner':<7} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9} {'tolerance':>10}")
for row in rows:
    say(f"{row[0]:<11} {row[1]:<6} {row[2]:<7} {row[4]:>8} {row[5]:>9} {row[6]:>8} {row[7]:>9} {row[3]:>7} ps")

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    for failure in failures:
        print(f"  {failure}")
    print("check-handoff FAIL: " + "; ".join(failures[:3]) + ("" if len(failures) <= 3 else f" and {len(failures) - 3} more"))
    sys.exit(1)
print("check-handoff PASS")
