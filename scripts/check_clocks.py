#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--router", required=True, help="command that runs a timing script")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--band-netlist", required=True)
parser.add_argument("--band-spef", required=True)
parser.add_argument("--band-sdc", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

insertion_targets = {"clk_core": 5.1, "clk_smp": 4.6, "hclk": 2.7}
skew_target = 0.6
port_match_target = 0.150
partitions = ["u_band0", "u_band1", "u_band2", "u_band3"]
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_figures.tcl")
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def run(level, environment):
    log = os.path.join(args.out, f"{level}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M):
        failures.append(f"{level} timing session failed, see {log}")
        return None
    return text


def clocks(level, text, targets):
    for match in re.finditer(r"^figure clock (\S+) sinks (\d+) earliest (\S+) (\S+) latest (\S+) (\S+)", text, re.M):
        clock, sinks, earliest, early_pin, latest, late_pin = match.groups()
        earliest, latest = float(earliest), float(latest)
        skew = latest - earliest
        target = targets.get(clock)
        limit = f", target at most {target:g} ns" if target else ""
        say(f"{level} {clock} insertion {latest:.3f} ns at {late_pin}{limit}")
        say(f"{level} {clock} skew {skew:.3f} ns over {int(sinks)} sinks (earliest {early_pin}), "
            f"target at most {skew_target:g} ns")
        if target and latest > target:
            failures.append(f"{level} {clock} insertion {latest:.3f} ns")
        if skew > skew_target:
            failures.append(f"{level} {clock} skew {skew:.3f} ns")
        if int(sinks) == 0:
            failures.append(f"{level} {clock} has no sinks")


# partition alone, from its own clock ports
common = {"CHECK_LIBS": " ".join(args.libs), "CHECK_MODE": "func"}
text = run("bb_band", {**common, "CHECK_NETLISTS": args.band_netlist, "CHECK_TOP": "bb_band",
                       "CHECK_SPEF": args.band_spef, "CHECK_PARTITIONS": "", "CHECK_SDC": args.band_sdc,
                       "CHECK_CLOCKS": "clk_core clk_smp"})
if text:
    clocks("bb_band", text, {})

# the top, flat through the partitions
missing = [path for path in (args.top_netlist, args.top_spef) if not os.path.exists(path)]
if missing:
    say(f"scafell_bb clocks not measured, missing {' '.join(missing)}")
    failures.append("top not measured")
else:
    text = run("scafell_bb", {**common, "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
                              "CHECK_TOP": "scafell_bb", "CHECK_SPEF": f"{args.top_spef} {args.band_spef}",
                              "CHECK_PARTITIONS": " ".join(partitions), "CHECK_SDC": args.top_sdc,
                              "CHECK_CLOCKS": "clk_core clk_smp hclk"})
    if text:
        clocks("scafell_bb", text, insertion_targets)
        ports = {name: float(value) for name, value in re.findall(r"^figure port (\S+) (\S+)$", text, re.M)}
        gates = {name: float(value) for name, value in re.findall(r"^figure gate (\S+) (\S+)$", text, re.M)}
        for name, value in ports.items():
            say(f"scafell_bb clk_core arrival at {name} {value:.3f} ns")
        for name, value in gates.items():
            say(f"scafell_bb clk_core arrival at {name} {value:.3f} ns")
        if len(ports) != len(partitions) or len(gates) != len(partitions):
            failures.append("partition clock ports or regional gates not found")
        else:
            spread = max(ports.values()) - min(ports.values())
            say(f"scafell_bb clk_core spread over the partition clock ports {1000 * spread:.0f} ps, "
                f"target at most {1000 * port_match_target:.0f} ps")
            if spread > port_match_target:
                failures.append(f"partition clock ports spread {1000 * spread:.0f} ps")

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-clocks FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-clocks PASS")
