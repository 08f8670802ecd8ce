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

# rtl bits onto the register outputs of the netlist
modules = {}
for path in (args.band_netlist, args.top_netlist):
    modules.update(netlist.read(path))
drivers = {}
for level, module in (("top", modules["scafell_bb"]), ("band", modules["bb_band"])):
    for name, (cell, pins) in module.instances.items():
        for pin in ("Q", "Q_N"):
            for net in module.expand(pins.get(pin, "")):
                drivers[(level, net)] = (name, pin)
registers = sum(1 for module in modules.values() for cell, pins in module.instances.values() if "SCD" in pins)
registers += (len(partitions) - 1) * sum(1 for cell, pins in modules["bb_band"].instances.values() if "SCD" in pins)

enables = {}
for window, (first, last) in spans.items():
    duration = last - first
    annotated = 0
    with open(os.path.join(args.out, f"{window}.tcl"), "w") as handle:
        for code, names in signals.items():
            for path, name, size, low in names:
                if path[:1] and path[0] in partitions:
                    prefix, level, inner = f"{path[0]}/", "band", path[1:]
                else:
                    prefix, level, inner = "", "top", path
                for bit in range(size):
                    net = ".".join(inner + [name]) + (f"[{low + bit}]" if size > 1 else "")
                    if path[:1] and path[0] in partitions and inner == ["u_region_gate"] and name == "enable":
                        enables[(window, path[0])] = high[window][(code, bit)] / duration
                    driver = drivers.get((level, net))
                    if driver is None or driver[1] != "Q":
                        continue
                    activity = toggles[window][(code, bit)] * core_period * 1000 / duration
                    duty = high[window][(code, bit)] / duration
                    handle.write(f"set_power_activity -pins [get_pins {{{prefix}{driver[0]}/Q}}] "
                                 f"-activity {activity:.6f} -duty {duty:.6f} -clock clk_core\n")
                    annotated += 1
        for band in partitions:
            handle.write(f"set gate_duty({band}) {enables.get((window, band), 1.0):.6f}\n")
    say(f"scafell_bb {window} window {(last - first) / 1e6:.3f} us from {first / 1e6:.3f} us, "
        f"{annotated} of {registers} registers annotated")
    if not any((window, band) in enables for band in partitions):
        failures.append(f"regional gate enables not found in the {window} window")

# power of each window on the routed netlist
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "window_power.tcl")
power = {}
for window in spans:
    log = os.path.join(args.out, f"{window}_power.log")
    environment = {
        "CHECK_LIBS": " ".join(args.libs),
        "CHECK_NETLISTS": f"{args.band_netlist} {args.top_netlist}",
        "CHECK_TOP": "scafell_bb",
        "CHECK_SPEF": f"{args.top_spef} {args.band_spef}",
        "CHECK_PARTITIONS": " ".join(partitions),
        "CHECK_SDC": args.sdc,
        "CHECK_ACTIVITY": os.path.join(args.out, f"{window}.tcl"),
    }
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.router) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    text = open(log).read()
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M))
    if status != 0 or "Total" not in groups:
        say(f"scafell_bb {window} window power not measured, see {log}")
        failures.append(f"{window} power failed")
        finish()
    power[window] = float(groups["Total"]) - float(groups.get("Macro", 0)) - float(groups.get("Pad", 0))
    say(f"scafell_bb {window} window standard-cell power {1000 * power[window]:.2f} mW "
        f"(sequential {1000 * float(groups['Sequential']):.2f}, combinational {1000 * float(groups['Combinational']):.2f}, "
        f"clock {1000 * float(groups['Clock']):.2f})")

ratio = 100 * power["idle"] / power["full"]
say(f"scafell_bb idle to full-load standard-cell power {ratio:.1f}%, target at most {args.limit:g}%")
if ratio > args.limit:
    failures.append(f"idle power {ratio:.1f}% of full load")
finish()
