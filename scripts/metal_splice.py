#!/usr/bin/env python3
"""Splice the nets routed in a scratch session back into the full DEF of a
metal-only change, and check that nothing else moved."""

import argparse
import re
import sys
from collections import Counter

STUB = "__metal_stub"


def fail(message):
    sys.exit(f"metal_splice: {message}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return match


def net_entries(text, path):
    """Entries of the NETS section by name, in order, each as its own text."""
    body = section(text, "NETS", path).group(1)
    entries = {}
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"unparsed line in NETS of {path}: {line.rstrip()}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            entries[current[0]] = current[1]
            current = None
    if current is not None:
        fail(f"net {current[0]} of {path} does not end")
    return entries


def split_entry(entry):
    """Connectivity and routing text of a net entry; routing is '' if none."""
    body = entry.rstrip()[:-1]
    at = body.find("+ ROUTED")
    if at < 0:
        return body, ""
    return body[:at], body[at + len("+ ROUTED"):]


def pins(connectivity):
    return Counter(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connectivity))


def statements(routing):
    return [part.split() for part in re.split(r"\bNEW\b", routing) if part.strip()]


def via_layers(lef_texts, def_text):
    vias = {}
    for text in lef_texts:
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if match:
        for name, layers in re.findall(r"- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", match.group(1)):
            vias[name] = layers.split()
    return vias


def layers_and_length(statement_list, vias):
    """Layers that a list of path statements draws on, and its length in um."""
    layers = set()
    length = 0
    for tokens in statement_list:
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
                continue
            if token == "RECT":
                layers.add(layer)
                index = tokens.index(")", index) + 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if token not in vias:
                fail(f"unknown via or keyword {token}")
            layers.update(vias[token])
            index += 1
        last = None
        for point in points:
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
                layers.add(layer)
            last = (x, y)
    return layers, length / 1000.0


def outside_nets(text, path):
    match = section(text, "NETS", path)
    return text[:match.start(1)], text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="full", required=True, help="full DEF of the rewired top")
    parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="nets that were routed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF (for via layers)")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that new wires may use")
    parser.add_argument("--reference", help="DEF whose wires off the allowed layers must stay exactly")
    parser.add_argument("--report", help="file for the table of routed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    full = read(args.full)
    routed = read(args.routed)
    listed = [line.strip() for line in read(args.nets).splitlines() if line.strip()]
    if not listed:
        fail(f"no nets in {args.nets}")
    vias = via_layers([read(path) for path in args.lef], full)
    allowed = set(args.layers)

    full_nets = net_entries(full, args.full)
    routed_nets = net_entries(routed, args.routed)

    # listed nets: routed whole, kept as they are, or kept with a stub
    spliced = {}
    rows = []
    for name in listed:
        if name not in full_nets:
            fail(f"{name} is not in {args.full}")
        if name not in routed_nets:
            fail(f"{name} is not in {args.routed}")
        connectivity, kept = split_entry(full_nets[name])
        stub = routed_nets.get(name + STUB)
        if kept.strip() and stub:
            stub_connectivity, added = split_entry(stub)
            stub_pins = pins(stub_connectivity)
            del stub_pins[("PIN", name + "__metal_tap")]
            if stub_pins - pins(connectivity):
                fail(f"stub of {name} has pins that {name} lacks")
            if not added.strip():
                fail(f"stub of {name} is unrouted")
            spliced[name] = full_nets[name].rstrip()[:-1].rstrip() + "\n      NEW" + added + ";\n"
            kind = "kept, stub added"
        elif kept.strip():
            spliced[name] = full_nets[name]
            added = ""
            kind = "kept"
        else:
            routed_connectivity, added = split_entry(routed_nets[name])
            if pins(routed_connectivity) != pins(connectivity):
                fail(f"{name} has other pins in {args.routed}")
            if len(pins(connectivity)) > 1 and not added.strip():
                fail(f"{name} is unrouted in {args.routed}")
            spliced[name] = routed_nets[name]
            kind = "routed"
        new_layers, new_length = layers_and_length(statements(added), vias)
        all_layers, all_length = layers_and_length(statements(split_entry(spliced[name])[1]), vias)
        if new_layers - allowed:
            fail(f"{name} has new wire on {' '.join(sorted(new_layers - allowed))}")
        rows.append((name, kind, " ".join(sorted(all_layers)), new_length, all_length))

    # the output, with every other net's text as it was
    before, after = outside_nets(full, args.full)
    body = "".join(spliced.get(name, entry) for name, entry in full_nets.items())
    output = before + body + after

    out_nets = net_entries(output, "the output")
    changed = [name for name in full_nets if name not in spliced and out_nets.get(name) != full_nets[name]]
    if changed or len(out_nets) != len(full_nets):
        fail(f"{len(changed)} nets that were not listed changed")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(output, name, "the output").group(0) != section(full, name, args.full).group(0):
            fail(f"{name} changed")
    if outside_nets(output, "the output") != (before, after):
        fail("text outside NETS changed")

    # wires off the allowed layers, against the reference or the input
    reference = net_entries(read(args.reference), args.reference) if args.reference else full_nets
    frozen_faults = []
    for name, entry in reference.items():
        old = Counter(" ".join(tokens) for tokens in statements(split_entry(entry)[1])
                      if layers_and_length([tokens], vias)[0] - allowed)
        new = Counter(" ".join(tokens) for tokens in statements(split_entry(out_nets.get(name, ";"))[1])
                      if layers_and_length([tokens], vias)[0] - allowed)
        if old != new:
            frozen_faults.append(name)
    if frozen_faults:
        fail(f"wires off {' '.join(sorted(allowed))} changed on {len(frozen_faults)} nets: {' '.join(frozen_faults[:10])}")

    with open(args.out, "w") as file:
        file.write(output)

    lines = [f"{'net':40} {'kind':18} {'new um':>8} {'all um':>8}  layers"]
    for name, kind, layers, new_length, all_length in rows:
        lines.append(f"{name:40} {kind:18} {new_length:8.1f} {all_length:8.1f}  {layers}")
    lines.append(f"{len(rows)} nets spliced, {len(full_nets) - len(rows)} nets unchanged; "
                 f"wires off {' '.join(sorted(allowed))} unchanged on all {len(reference)} nets of the reference")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
