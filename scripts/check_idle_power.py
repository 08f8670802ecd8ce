#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--bench", nargs="+", required=True, help="testbench files, then the activity wrapper")
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
parser.add_argument("--router", required=True, help="command that runs a timing script")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--band-netlist", required=True)
parser.add_argument("--band-spef", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--limit", type=float, default=18.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
partitions = ["u_band0", "u_band1", "u_band2", "u_band3"]
core_period = 8.503
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def finish():
    with open(os.path.join(args.out, "figures.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print("check-idle-power FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("check-idle-power PASS")
    sys.exit(0)


missing = [path for path in (args.band_netlist, args.band_spef, args.top_netlist, args.top_spef)
           if not os.path.exists(path)]
if missing:
    say(f"scafell_bb idle power ratio not measured, missing {' '.join(missing)}")
    failures.append("not measured")
    finish()

# workload run, once for the windows and once more for the activity in them
listing = os.path.join(args.out, "activity.f")
with open(listing, "w") as handle:
    handle.write("\n".join(os.path.abspath(path) for path in args.models + args.rtl + args.bench) + "\n")
command = shlex.split(args.simulate.format(files=listing, top="activity_tb")) + ["+test=workload"]
with open(os.path.join(args.out, "windows.log"), "w") as handle:
    subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out)
text = open(os.path.join(args.out, "windows.log")).read()
windows = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+_(?:start|end)_ns) (\d+)", text, re.M)}
if len(windows) != 4 or "BENCH PASS" not in text:
    say("scafell_bb idle power ratio not measured, the workload run did not pass")
    failures.append("workload run failed")
    finish()
vcd = os.path.join(args.out, "activity.vcd")
plusargs = [f"+vcd={vcd}"] + [f"+{name}={value}" for name, value in windows.items()]
with open(os.path.join(args.out, "activity.log"), "w") as handle:
    subprocess.call(command + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out)
spans = {"full": (windows["full_start_ns"] * 1000, windows["full_end_ns"] * 1000),
         "idle": (windows["idle_start_ns"] * 1000, windows["idle_end_ns"] * 1000)}

# toggles and time at one of every dumped bit, in picoseconds
signals = {}
width = {}
with open(vcd) as handle:
    scope = []
    for line in handle:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            words = line.split()
            size, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = int(bounds[-1])
            signals.setdefault(code, []).append((scope[3:], name, size, low))
            width[code] = size
        elif line.startswith("$enddefinitions"):
            break
    toggles = {window: defaultdict(int) for window in spans}
    high = {window: defaultdict(int) for window in spans}
    known = {}
    ones = {}
    since = {code: [0] * size for code, size in width.items()}
    now = 0

    def account(code, mask, until):
        bit = 0
        while mask:
            if mask & 1:
                start = since[code][bit]
                for window, (first, last) in spans.items():
                    overlap = min(until, last) - max(start, first)
                    if overlap > 0:
                        high[window][(code, bit)] += overlap
            mask >>= 1
            bit += 1

    def change(code, bits):
        size = width[code]
        bits = bits.rjust(size, "0" if bits[0] in "01" else bits[0])
        new_ones = int(bits.replace("x", "0").replace("z", "0"), 2)
        new_known = int("".join("0" if bit in "xz" else "1" for bit in bits), 2)
        old_ones = ones.get(code, 0)
        old_known = known.get(code, 0)
        changed = (old_ones ^ new_ones) | (old_known ^ new_known)
        account(code, changed & old_ones & old_known, now)
        flips = (old_ones ^ new_ones) & old_known & new_known
        bit = 0
        while changed:
            if changed & 1:
                since[code][bit] = now
                if flips >> bit & 1:
                    for window, (first, last) in spans.items():
                        if first < now <= last:
                            toggles[window][(code, bit)] += 1
            changed >>= 1
            bit += 1
        ones[code] = new_ones
        known[code] = new_known

    for line in handle:
        head = line[0]
        if head == "#":
            now = int(line[1:])
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in width:
                change(code, head.lower())
        elif head in "bB":
            bits, code = line[1:].split()
            if code in width:
                change(code, bits.lower())
    for code in ones:
        account(code, ones[code] & known[code], max(last for first, last in spans.values()))

# simulated bits by net name, "" for the top and the instance name for a partition
bits = {}
bases = set()
for code, names in signals.items():
    for path, name, size, low in names:
        band, inner = (path[0], path[1:]) if path[:1] and path[0] in partitions else ("", path)
        base = ".".join(inner + [name])
        bases.add((band, base))
        for bit in range(size):
            bits[(band, base + (f"[{low + bit}]" if size > 1 else ""))] = (code, bit)

# every scan flop of the top and of each partition, on its output net or else on its register name
# a register that sets to 1 is kept inverted in a resetting flop whose output net has a name of its own, so its duty
# is turned round; a register whose output was buffered on its way to a port has lost its net name to the buffer
modules = {}
for path in (args.band_netlist, args.top_netlist):
    modules.update(netlist.read(path))
registers = []
without = []
unmatched = []
for band in [""] + partitions:
    module = modules["bb_band" if band else "scafell_bb"]
    prefix = f"{band}/" if band else ""
    for name, (cell, pins) in module.instances.items():
        if "SCD" not in pins:
            continue
        nets = module.expand(pins.get("Q", ""))
        register = re.match(r"(.*)\$_(\w+)_$", name)
        pin = f"{prefix}{name}/Q"
        if nets and (band, nets[0]) in bits:
            registers.append((pin, bits[(band, nets[0])], False, "net"))
        elif register and (band, register.group(1)) in bits:
            registers.append((pin, bits[(band, register.group(1))], "1" in register.group(2), "name"))
        elif register and (band, re.sub(r"\[\d+\]$", "", register.group(1))) in bases:
            unmatched.append(pin)
        else:
            without.append(pin)
total = len(registers) + len(without) + len(unmatched)
by_net = sum(1 for *_, rule in registers if rule == "net")
inverted = sum(1 for _, _, flip, _ in registers if flip)
say(f"scafell_bb {len(registers)} of {total} registers annotated, {by_net} on the output net and "
    f"{len(registers) - by_net} on the register name ({inverted} inverted), {len(without)} without a simulated signal")
with open(os.path.join(args.out, "registers.txt"), "w") as handle:
    handle.write("".join(f"{pin} {rule}{' inverted' if flip else ''}\n" for pin, _, flip, rule in registers))
    handle.write("".join(f"{pin} no signal\n" for pin in without))
    handle.write("".join(f"{pin} unmatched\n" for pin in unmatched))
if without:
    say(f"scafell_bb {len(without)} registers without a simulated signal are bounded, first {without[0]}")
if unmatched:
    say(f"scafell_bb {len(unmatched)} registers have a simulated signal but no matching bit, first {unmatched[0]}")
    failures.append(f"{len(unmatched)} registers unmatched")


def rates(window, code, bit, flip):
    duration = spans[window][1] - spans[window][0]
    activity = toggles[window][(code, bit)] * core_period * 1000 / duration
    duty = high[window][(code, bit)] / duration
    return activity, 1 - duty if flip else duty


# registers without a signal take the mean full-load rate of the annotated ones, or nothing for the low bound
full_rates = [rates("full", code, bit, flip) for _, (code, bit), flip, _ in registers]
mean_rate = (0.0, 0.0)
if full_rates:
    mean_rate = tuple(sum(values) / len(full_rates) for values in zip(*full_rates))
runs = {"full": ("full", mean_rate), "idle": ("idle", mean_rate)}
if without:
    runs["idle_low"] = ("idle", (0.0, 0.0))

for run, (window, rest) in runs.items():
    first, last = spans[window]
    enables = {band: high[window][bits[(band, "u_region_gate.enable")]] / (last - first)
               for band in partitions if (band, "u_region_gate.enable") in bits}
    with open(os.path.join(args.out, f"{run}.tcl"), "w") as handle:
        for pin, (code, bit), flip, _ in registers:
            activity, duty = rates(window, code, bit, flip)
            handle.write(f"set_power_activity -pins [get_pins {{{pin}}}] "
                         f"-activity {activity:.6f} -duty {duty:.6f} -clock clk_core\n")
        for pin in without:
            handle.write(f"set_power_activity -pins [get_pins {{{pin}}}] "
                         f"-activity {rest[0]:.6f} -duty {rest[1]:.6f} -clock clk_core\n")
        for band in partitions:
            handle.write(f"set gate_duty({band}) {enables.get(band, 1.0):.6f}\n")
    if run in spans:
        say(f"scafell_bb {window} window {(last - first) / 1e6:.3f} us from {first / 1e6:.3f} us")
    if not enables:
        failures.append(f"regional gate enables not found in the {window} window")

# power of each run on the routed netlist
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "window_power.tcl")
power = {}
for run in runs:
    log = os.path.join(args.out, f"{run}_power.log")
    environment = {
        "CHECK_LIBS": " ".join(args.libs),
        "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
        "CHECK_TOP": "scafell_bb",
        "CHECK_SPEF": f"{args.top_spef} {args.band_spef}",
        "CHECK_PARTITIONS": " ".join(partitions),
        "CHECK_SDC": args.sdc,
        "CHECK_ACTIVITY": os.path.join(args.out, f"{run}.tcl"),
    }
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M))
    if status != 0 or "Total" not in groups:
        say(f"scafell_bb {run} power not measured, see {log}")
        failures.append(f"{run} power failed")
        finish()
    user = re.search(r"^user\s+(\d+)", text, re.M)
    if not user or int(user.group(1)) != len(registers) + len(without):
        failures.append(f"{run} run annotated {user.group(1) if user else 'no'} register outputs in the timer, "
                        f"expected {len(registers) + len(without)}")
    power[run] = float(groups["Total"]) - float(groups.get("Macro", 0)) - float(groups.get("Pad", 0))
    say(f"scafell_bb {run} standard-cell power {1000 * power[run]:.2f} mW "
        f"(sequential {1000 * float(groups['Sequential']):.2f}, combinational {1000 * float(groups['Combinational']):.2f}, "
        f"clock {1000 * float(groups['Clock']):.2f})")

ratio = 100 * power["idle"] / power["full"]
lowest = 100 * power.get("idle_low", power["idle"]) / power["full"]
say(f"scafell_bb idle to full-load standard-cell power {ratio:.1f}%, target at most {args.limit:g}%")
say(f"scafell_bb idle ratio {lowest:.1f}% to {ratio:.1f}% with the {len(without)} registers without a simulated signal "
    f"at zero and at the full-load rate")
if ratio > args.limit:
    failures.append(f"idle power {ratio:.1f}% of full load")
finish()
