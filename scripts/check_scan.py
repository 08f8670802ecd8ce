#!/usr/bin/env python3
import argparse
import functools
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["bb_band", "scafell_bb"])
parser.add_argument("--netlists", nargs="+", required=True, help="partition netlist first")
parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
failures = []
lines = []


def say(text):
    print(text)
    lines.append(text)


def finish():
    with open(os.path.join(args.out, "figures.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"check-scan-{args.level} FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"check-scan-{args.level} PASS")
    sys.exit(0)


missing = [path for path in args.netlists if not os.path.exists(path)]
if missing:
    say(f"{args.level} scan chains not measured, missing {' '.join(missing)}")
    failures.append("not measured")
    finish()

modules = {}
for path in args.netlists:
    modules.update(netlist.read(path))
top = modules[args.level]
chains = len(top.bits("scan_in"))


# chain lengths from the netlist
@functools.lru_cache(maxsize=None)
def connectivity(module):
    loads = defaultdict(list)
    aliases = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, expression in pins.items():
            bits = module.expand(expression)
            pin_bits = child.bits(pin) if child else [pin]
            for pin_bit, net in zip(pin_bits, bits):
                if child is None or child.ports.get(pin) == "input":
                    loads[net].append((name, pin_bit))
    for left, right in module.assigns:
        for port, net in zip(left, right):
            aliases[net].append(port)
    return loads, aliases


def passes_through(cell):
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return 0
    if re.match(r"sg13g2_inv_", cell):
        return 1
    return None


def trace(module, start, band_lengths):
    """Flops from an input port to the output port it reaches, and that port, with inversion parity."""
    loads, aliases = connectivity(module)
    length, parity, nets, previous = 0, 0, [(start, 0)], None
    while True:
        found = []
        seen = set()
        while nets:
            net, inverted = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in aliases.get(net, []) + [net]:
                if port.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                    found.append(("port", port, inverted))
            for name, pin in loads.get(net, []):
                cell, pins = module.instances[name]
                if cell in modules and pin.startswith("scan_in["):
                    found.append(("band", (name, pin), inverted))
                elif pin == "SCD" and name != previous:
                    found.append(("flop", name, inverted))
                elif passes_through(cell) is not None and pin == "A":
                    out = module.expand(pins.get("X", pins.get("Y", "")))
                    if out:
                        nets.append((out[0], inverted ^ passes_through(cell)))
        if len(found) != 1:
            return length, None, f"{len(found)} scan successors after {previous or start}"
        kind, what, inverted = found[0]
        parity ^= inverted
        if kind == "port":
            return length, (what, parity), None
        if kind == "band":
            name, pin = what
            index = int(pin[len("scan_in["):-1])
            band_length, band_parity = band_lengths[index]
            length += band_length
            parity ^= band_parity
            out_bits = module.expand(module.instances[name][1]["scan_out"])
            net = out_bits[len(out_bits) - 1 - index]
            nets, previous = [(net, 0)], None
            continue
        length += 1
        previous = what
        pins = module.instances[what][1]
        nets = [(bit, 0) for bit in module.expand(pins.get("Q", ""))]
        nets += [(bit, 1) for bit in module.expand(pins.get("Q_N", ""))]


band_lengths = {}
if args.level == "scafell_bb":
    band = modules["bb_band"]
    for index in range(len(band.bits("scan_in"))):
        length, end, error = trace(band, f"scan_in[{index}]", {})
        if error or end[0] != f"scan_out[{index}]":
            failures.append(f"bb_band chain {index} broken: {error or end[0]}")
            band_lengths[index] = (0, 0)
        else:
            band_lengths[index] = (length, end[1])

expected = {}
for index in range(chains):
    length, end, error = trace(top, f"scan_in[{index}]", band_lengths)
    if error:
        failures.append(f"chain {index} broken in the netlist: {error}")
    elif end[0] != f"scan_out[{index}]":
        failures.append(f"chain {index} ends on {end[0]}")
    else:
        expected[index] = (length, end[1])

# testbench
flops = sum(1 for module in modules.values() for cell, pins in module.instances.values() if "SCD" in pins)
longest = max([length for length, parity in expected.values()] or [flops])
cycles = longest + 300
connections = []
for port, direction in top.ports.items():
    if port == "scan_out":
        connections.append(f"    .{port}(scan_out)")
    elif direction == "output":
        connections.append(f"    .{port}()")
    elif port == "scan_in":
        connections.append(f"    .{port}(scan_in)")
    elif port == "test_clk" or (args.level == "bb_band" and port in ("clk_core", "clk_smp")):
        connections.append(f"    .{port}(test_clk)")
    elif port in ("scan_mode", "scan_en") or port.startswith("rst_") or port == "hresetn":
        connections.append(f"    .{port}(1'b1)")
    else:
        connections.append(f"    .{port}('0)")
seeds = ", ".join(f"16'h{random.Random(index).randrange(1, 65536):04x}" for index in range(chains))
bench = f"""`timescale 1ns/1ps
module scan_tb;
  logic test_clk = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [15:0] lfsr [{chains}] = '{{{seeds}}};

  {args.level} dut (
{(","+chr(10)).join(connections)}
  );

  always #20 test_clk = ~test_clk;

  initial begin
    repeat ({cycles}) begin
      @(negedge test_clk);
      $display("shift %b %b", scan_in, scan_out);
      for (int chain = 0; chain < {chains}; chain++) begin
        lfsr[chain] = {{lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]}};
        scan_in[chain] = lfsr[chain][0];
      end
    end
    $finish;
  end
endmodule
"""
with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
    handle.write(bench)
files = os.path.join(args.out, "files.f")
with open(files, "w") as handle:
    handle.write("\n".join([os.path.abspath(path) for path in args.models + args.netlists]
                           + [os.path.join(os.path.abspath(args.out), "scan_tb.sv")]) + "\n")

# shift
log = os.path.join(args.out, "shift.log")
command = shlex.split(args.simulate.format(files=files, top="scan_tb"))
with open(log, "w") as handle:
    status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out)
samples = re.findall(r"^shift ([01xz]+) ([01xz]+)$", open(log).read(), re.M)
if len(samples) < cycles:
    failures.append(f"simulation stopped after {len(samples)} of {cycles} cycles, see {log}")
    finish()

# each output must repeat its input a fixed number of cycles later
for index in range(chains):
    column = chains - 1 - index
    sent = [sample[0][column] for sample in samples]
    seen = [sample[1][column] for sample in samples]
    measured = None
    for delay in range(cycles - 64):
        tail = range(delay, cycles)
        if all(seen[cycle] == sent[cycle - delay] for cycle in tail):
            measured, inverted = delay + 1, 0
            break
        if all(seen[cycle] in "01" and seen[cycle] != sent[cycle - delay] for cycle in tail):
            measured, inverted = delay + 1, 1
            break
    want = expected.get(index)
    want_text = f", netlist {want[0]}" if want else ", netlist chain broken"
    if measured is None:
        values = "".join(seen[-40:])
        say(f"{args.level} chain {index} pattern lost (last outputs {values}){want_text}")
        failures.append(f"chain {index} pattern lost")
        continue
    say(f"{args.level} chain {index} length {measured} flops{', inverted' if inverted else ''}{want_text}")
    if want is None or want[0] != measured or want[1] != inverted:
        failures.append(f"chain {index} length {measured} against the netlist's {want[0] if want else 'broken chain'}")

finish()
