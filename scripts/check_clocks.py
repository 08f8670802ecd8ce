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
parser.add_argument("--band-sdc", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-parasitics", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--top-shift-sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

corners = {"slow": ("slow_1p08V_125C", args.slow_libs), "fast": ("fast_1p32V_m40C", args.fast_libs)}
insertion_targets = {"clk_core": 5.1, "clk_smp": 4.6, "hclk": 2.7}
skew_target = 0.6
# the design's own bounds on clk_core, tighter than the specification's skew
core_skew_target = 0.25
centre_target = 0.050
port_match_target = 0.150
partitions = ["u_band0", "u_band1", "u_band2", "u_band3"]
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_figures.tcl")
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def run(label, environment):
    log = os.path.join(args.out, f"{label.replace(' ', '_')}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M):
        failures.append(f"{label} timing session failed, see {log}")
        return None
    return text


def spreads(kind, text):
    pattern = rf"^figure {kind} (\S+(?: \S+)?) sinks (\d+) earliest (\S+) (\S+) latest (\S+) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, sinks, earliest, early_pin, latest, late_pin = match.groups()
        yield name, int(sinks), float(earliest), early_pin, float(latest), late_pin


def clocks(label, text, targets, skew_limit=skew_target):
    for clock, sinks, earliest, early_pin, latest, late_pin in spreads("clock", text):
        skew = latest - earliest
        target = targets.get(clock)
        limit = f", target at most {target:g} ns" if target else ""
        say(f"{label} {clock} insertion {latest:.3f} ns at {late_pin}{limit}")
        limit = f", target at most {skew_limit:g} ns" if skew_limit else ""
        if skew_limit and targets and clock == "clk_core":
            limit += f" and {core_skew_target:g} ns by design"
            if skew > core_skew_target:
                failures.append(f"{label} {clock} skew {skew:.3f} ns over the design's {core_skew_target:g} ns")
        say(f"{label} {clock} skew {skew:.3f} ns over {sinks} sinks (earliest {early_pin}){limit}")
        if target and latest > target:
            failures.append(f"{label} {clock} insertion {latest:.3f} ns")
        if skew_limit and skew > skew_limit:
            failures.append(f"{label} {clock} skew {skew:.3f} ns")
        if sinks == 0:
            failures.append(f"{label} {clock} has no sinks")
    for clock, mean in re.findall(r"^figure mean (\S+) (\S+)$", text, re.M):
        say(f"{label} {clock} mean register arrival {float(mean):.3f} ns, the reference of the port delays")
    windows = {}
    for group, sinks, earliest, _, latest, _ in spreads("group", text):
        say(f"{label} {group} sinks {earliest:.3f} to {latest:.3f} ns, skew {latest - earliest:.3f} ns over {sinks} sinks")
        windows[group] = (earliest, latest)
    if targets and "clk_core top" in windows:
        bands = [windows.get(f"clk_core {name}") for name in partitions]
        if None in bands:
            failures.append(f"{label} clk_core sinks of a partition not found")
            return
        middle = (min(first for first, _ in bands) + max(last for _, last in bands)) / 2
        top = sum(windows["clk_core top"]) / 2
        say(f"{label} clk_core middle of the top's sinks {top:.3f} ns, of the partitions' {middle:.3f} ns, "
            f"top {1000 * (top - middle):+.0f} ps, target at most {1000 * centre_target:.0f} ps either way")
        if abs(top - middle) > centre_target:
            failures.append(f"{label} top's clk_core sinks {1000 * (top - middle):+.0f} ps from the partitions'")


def trunk(label, text):
    ports = {name: float(value) for name, value in re.findall(r"^figure port (\S+)/clk_core (\S+)$", text, re.M)}
    gates = {name: float(value) for name, value in re.findall(r"^figure gate (\S+)/u_region_gate (\S+)$", text, re.M)}
    if sorted(ports) != partitions or sorted(gates) != partitions:
        failures.append(f"{label} partition clock ports or regional gates not found")
        return
    for name in partitions:
        say(f"{label} {name} clk_core arrival at port {ports[name]:.3f} ns, at regional gate {gates[name]:.3f} ns, "
            f"port to gate {gates[name] - ports[name]:.3f} ns")
    spread = max(ports.values()) - min(ports.values())
    say(f"{label} clk_core spread over the partition clock ports {1000 * spread:.0f} ps, "
        f"target at most {1000 * port_match_target:.0f} ps")
    if spread > port_match_target:
        failures.append(f"{label} partition clock ports spread {1000 * spread:.0f} ps")
    spread = max(gates.values()) - min(gates.values())
    say(f"{label} clk_core spread over the regional gates {1000 * spread:.0f} ps")


for role, (corner, libs) in corners.items():
    common = {"CHECK_LIBS": " ".join(libs), "CHECK_MODE": "func"}
    band_spef = os.path.join(args.band_parasitics, f"{corner}.spef")
    top_spef = os.path.join(args.top_parasitics, f"{corner}.spef")

    # partition alone, from its own clock ports
    label = f"bb_band {role}"
    missing = [path for path in (args.band_netlist, band_spef) if not os.path.exists(path)]
    if missing:
        say(f"{label} clocks not measured, missing {' '.join(missing)}")
        failures.append(f"{label} not measured")
        continue
    text = run(label, {**common, "CHECK_NETLISTS": args.band_netlist, "CHECK_TOP": "bb_band",
                       "CHECK_SPEF": band_spef, "CHECK_PARTITIONS": "", "CHECK_SDC": args.band_sdc,
                       "CHECK_CLOCKS": "clk_core clk_smp"})
    if text:
        clocks(label, text, {})

    # the top, flat through the partitions
    label = f"scafell_bb {role}"
    missing = [path for path in (args.top_netlist, top_spef) if not os.path.exists(path)]
    if missing:
        say(f"{label} clocks not measured, missing {' '.join(missing)}")
        failures.append(f"{label} not measured")
        continue
    text = run(label, {**common, "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
                       "CHECK_TOP": "scafell_bb", "CHECK_SPEF": f"{top_spef} {band_spef}",
                       "CHECK_PARTITIONS": " ".join(partitions), "CHECK_SDC": args.top_sdc,
                       "CHECK_CLOCKS": "clk_core clk_smp hclk"})
    if text:
        clocks(label, text, insertion_targets)
        trunk(label, text)

    # test_clk in shift mode, the tester's reference; the skew target is for the functional domains
    label = f"scafell_bb {role} shift"
    text = run(label, {**common, "CHECK_MODE": "shift", "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
                       "CHECK_TOP": "scafell_bb", "CHECK_SPEF": f"{top_spef} {band_spef}",
                       "CHECK_PARTITIONS": " ".join(partitions), "CHECK_SDC": args.top_shift_sdc,
                       "CHECK_CLOCKS": "test_clk"})
    if text:
        clocks(label, text, {}, None)

with open(os.path.join(args.out, "figures.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-clocks FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-clocks PASS")
