#!/usr/bin/env python3
"""Revision field of the ID register in the routed top.

usage: check_revision.py (--value VALUE | --model PACKAGE) --def DEF --lef LEF...

Each bit of ID[7:4] is driven by a pair u_regs.u_revision.u_tiehi_N and
u_regs.u_revision.u_tielo_N. A bit passes when both cells of its pair sit in
one row with the same orientation and touching edges, its net
u_regs.u_revision.revision[N] is driven by the cell that gives the bit of
VALUE (a Verilog literal such as 4'd2, or a plain number) and has exactly one
load, the read multiplexer, and the other cell drives nothing. The four pairs
must also form one unbroken run of cells in bit order. A file or statement that
cannot be read fails the check. With --model, VALUE is the ID_REVISION
parameter of the reference model's package.
"""

import argparse
import re
import sys

from tie_loads import ParseError, read_def, read_lefs

PREFIX = "u_regs.u_revision"
KINDS = {"tiehi": ("sg13g2_tiehi", "L_HI"), "tielo": ("sg13g2_tielo", "L_LO")}
BITS = 4


def literal(text):
    match = re.fullmatch(r"(?:\d+)?'([dhbo])([0-9a-fA-F_]+)|(\d+)", text.strip())
    if not match:
        raise ValueError(f"'{text}' is no number")
    if match.group(3):
        return int(match.group(3))
    return int(match.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(1)])


def model_value(path):
    with open(path) as package:
        found = re.findall(r"\bID_REVISION\s*=\s*([^;]+);", package.read())
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} ID_REVISION parameters, 1 expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--value")
    source.add_argument("--model")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        value = literal(model_value(args.model) if args.model else args.value)
        sizes, _ = read_lefs(args.lef)
        scale, components, nets = read_def(args.def_path)
    except (ParseError, IndexError, ValueError, OSError) as error:
        sys.exit(f"check_revision: cannot read the inputs: {error}")
    if not 0 <= value < 1 << BITS:
        sys.exit(f"check_revision: value {value} does not fit {BITS} bits")

    # connections of each cell output
    on_pin = {}
    for net, connections in nets:
        for connection in connections:
            on_pin[connection] = (net.replace("\\", ""), connections)

    failed = False
    run = []
    for bit in range(BITS):
        wanted = "tiehi" if value >> bit & 1 else "tielo"
        faults = []
        cells = {}
        for kind, (master, pin) in KINDS.items():
            name = f"{PREFIX}.u_{kind}_{bit}"
            if name not in components:
                faults.append(f"{name} missing")
                continue
            cell_master, place = components[name]
            if cell_master != master:
                faults.append(f"{name} is {cell_master}")
            elif place is None:
                faults.append(f"{name} not placed")
            else:
                cells[kind] = (name, pin, place, sizes[master][0] * scale)

        if len(cells) == 2:
            (hi_x, hi_y, hi_orient), hi_width = cells["tiehi"][2], cells["tiehi"][3]
            (lo_x, lo_y, lo_orient), lo_width = cells["tielo"][2], cells["tielo"][3]
            if hi_y != lo_y or hi_orient != lo_orient:
                faults.append("pair not in one row")
            elif abs(hi_x + hi_width - lo_x) >= 1 and abs(lo_x + lo_width - hi_x) >= 1:
                faults.append(f"pair not abutting ({(lo_x - hi_x) / scale:+.2f} um)")
            run += [(hi_x, hi_y, hi_width, bit), (lo_x, lo_y, lo_width, bit)]

        net_text = "no net"
        for kind, (name, pin, _, _) in cells.items():
            net, connections = on_pin.get((name, pin), (None, [(name, pin)]))
            loads = [connection for connection in connections if connection != (name, pin)]
            if kind != wanted:
                if loads:
                    faults.append(f"{name} drives {len(loads)} loads, it must stay open")
                continue
            net_text = f"{net} on {kind}"
            if net != f"{PREFIX}.revision[{bit}]":
                faults.append(f"{name} drives {net}, not {PREFIX}.revision[{bit}]")
            if len(loads) != 1:
                faults.append(f"{len(loads)} loads on the bit net, 1 expected")
            else:
                net_text += f", load {'/'.join(loads[0])}"

        if cells:
            x, y, orient = next(iter(cells.values()))[2]
            where = f"({x / scale:.2f}, {y / scale:.2f}) {orient}"
        else:
            where = "(none)"
        status = "ok" if not faults else "FAIL: " + "; ".join(faults)
        print(f"bit {bit}: value {value >> bit & 1}, pair at {where}, {net_text}: {status}")
        failed |= bool(faults)

    # the pairs side by side in bit order
    if len(run) == 2 * BITS:
        ordered = sorted(run)
        joined = all(a[1] == b[1] and abs(a[0] + a[2] - b[0]) < 1 for a, b in zip(ordered, ordered[1:]))
        in_order = [item[3] for item in ordered] in (sorted(item[3] for item in run),
                                                     sorted((item[3] for item in run), reverse=True))
        span = (ordered[-1][0] + ordered[-1][2] - ordered[0][0]) / scale
        status = "ok" if joined and in_order else "FAIL: the pairs are not one run in bit order"
        print(f"pairs: {2 * BITS} cells from ({ordered[0][0] / scale:.2f}, {ordered[0][1] / scale:.2f}) "
              f"over {span:.2f} um: {status}")
        failed |= not (joined and in_order)
    else:
        failed = True

    print(f"revision {value} ({value:0{BITS}b}): {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
