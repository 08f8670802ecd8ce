#!/usr/bin/env python3
"""Tie cells of a layout and the pins they hold, by kind of load.

usage: tie_loads.py DEF LEF... [--used-spares FILE]

Every load of a tie cell falls in the first kind whose rule it meets, and a
load on a spare cell (named spare_*) is a spare load. A spare that a
metal-only change used (the list of --used-spares) is functional logic of a
kind of its own, and a spare tie of a cluster that gave a used spare may be
left without loads. The revision field's
ties (u_regs.u_revision.u_tie*) form a kind of their own, and only the open
cell of each pair may be without loads. A load that meets no rule, any other
tie cell without loads and a statement of the DEF that cannot be read are
errors. The check fails when a functional load lies more than 40 um from
its tie's output pin (Manhattan, from pin centre to pin centre).
"""

import argparse
import re
import sys

TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
BOUND = 40.0
SPARE = "spare"
USED = "used spare"
REVISION = "revision field"
REVISION_TIE = re.compile(r"u_regs\.u_revision\.u_tie(hi|lo)_\d+")
SPARE_TIE = re.compile(r"spare_(\d+)_tie(hi|lo)_\d+")
SPARE_GATE = re.compile(r"spare_(\d+)_([a-z0-9]+_\d+)_\d+")

SRAM = re.compile(r"RM_IHPSG13_\w+")
FLOPS = re.compile(r"sg13g2_s?df\w+|sg13g2_dl\w+")

# (kind, rule on master and pin), first match wins
RULES = [
    ("SRAM BIST", lambda master, pin: SRAM.fullmatch(master) and re.match(r"[AB]_BIST_", pin)),
    ("SRAM mask", lambda master, pin: SRAM.fullmatch(master) and re.fullmatch(r"[AB]_BM\[\d+\]", pin)),
    ("SRAM delay and test", lambda master, pin: SRAM.fullmatch(master) and re.fullmatch(r"[AB]_(DLY|TM\w*)", pin)),
    ("SRAM unused port", lambda master, pin: SRAM.fullmatch(master) and re.fullmatch(r"[AB]_(DIN\[\d+\]|WEN|REN)", pin)),
    ("flop reset and set", lambda master, pin: FLOPS.fullmatch(master) and pin in ("RESET_B", "SET_B")),
    ("scan", lambda master, pin: (FLOPS.fullmatch(master) or master.startswith("sg13g2_slgcp"))
     and pin in ("SCE", "SCD")),
    ("partition inputs", lambda master, pin: master == "bb_band"),
    ("other logic", lambda master, pin: master.startswith("sg13g2_") and master not in TIES),
]
MIXED = "mixed kinds"

# DEF orientation as (x, y) of a point of a w by h cell, from its lower left corner
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class ParseError(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in pins:
                    try:
                        x1, y1, x2, y2 = (float(word) for word in words[-4:])
                    except ValueError:
                        raise ParseError(f"{path}:{number}: bad RECT") from None
                    pins[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise ParseError("no MACRO in the LEF files")
    return sizes, pins


def statements(deffile, section):
    pending = ""
    for line in deffile:
        if line.startswith(f"END {section}"):
            if pending.strip():
                raise ParseError(f"{section}: statement without ';' at the end")
            return
        pending += line
        if ";" in line:
            words = pending.split()
            pending = ""
            if words:
                yield words
    raise ParseError(f"{section}: no END {section}")


def read_def(path):
    scale = None
    components = {}
    nets = []
    seen = set()
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                seen.add(section)
                for statement in statements(deffile, section):
                    if statement[0] != "-" or len(statement) < 3:
                        raise ParseError(f"{section}: bad statement '{' '.join(statement[:6])}'")
                    if section == "COMPONENTS":
                        place = None
                        for index, word in enumerate(statement):
                            if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                                place = (float(statement[index + 2]), float(statement[index + 3]),
                                         statement[index + 5])
                        components[statement[1]] = (statement[2], place)
                    else:
                        pins = []
                        index = 2
                        while index < len(statement) and statement[index] == "(":
                            if statement[index + 3] != ")":
                                raise ParseError(f"NETS: bad connection in {statement[1]}")
                            pins.append((statement[index + 1], statement[index + 2]))
                            index += 4
                        nets.append((statement[1], pins))
    if scale is None or seen != {"COMPONENTS", "NETS"}:
        raise ParseError(f"{path}: no UNITS, COMPONENTS or NETS")
    return scale, components, nets


def read_used_spares(path):
    """Spares that a metal-only change used, one '<instance> <master> <cluster>' a line."""
    used = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            match = SPARE_GATE.fullmatch(words[0])
            if len(words) != 3 or not match or not words[2].isdigit():
                raise ParseError(f"{path}:{number}: not '<instance> <master> <cluster>' of a spare gate")
            if words[1] != f"sg13g2_{match.group(2)}" or int(words[2]) != int(match.group(1)):
                raise ParseError(f"{path}:{number}: {words[0]} is no {words[1]} of cluster {words[2]}")
            if words[0] in used:
                raise ParseError(f"{path}:{number}: {words[0]} listed twice")
            used[words[0]] = (words[1], int(words[2]))
    return used


def pin_location(components, sizes, pins, scale, instance, pin):
    master, place = components[instance]
    if place is None or master not in sizes or (master, pin) not in pins:
        raise ParseError(f"no location for {instance}/{pin} ({master})")
    x, y, orient = place
    width, height = sizes[master]
    dx, dy = ORIENT[orient](*pins[(master, pin)], width, height)
    return x / scale + dx, y / scale + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--used-spares")
    args = parser.parse_args()
    try:
        sizes, pins = read_lefs(args.lefs)
        scale, components, nets = read_def(args.def_path)
        used = read_used_spares(args.used_spares) if args.used_spares else {}
    except (ParseError, IndexError, ValueError, OSError) as error:
        sys.exit(f"tie_loads: cannot read the layout: {error}")
    used_clusters = {cluster for _, cluster in used.values()}

    def left_open(tie):
        match = SPARE_TIE.fullmatch(tie)
        return bool(match) and int(match.group(1)) in used_clusters

    kinds = [SPARE] + ([USED] if args.used_spares else []) + [REVISION] + [kind for kind, _ in RULES] + [MIXED]
    table = {kind: {"loads": 0, "ties": 0, "area": 0.0} for kind in kinds}
    fanouts = {}
    farthest = {"functional": (0.0, ""), SPARE: (0.0, "")}
    over = []
    errors = [f"used spare {name} is not a {master} of the layout" for name, (master, _) in sorted(used.items())
              if components.get(name, ("",))[0] != master]
    driven = set()
    open_revision = []
    open_spare = []
    for net, connections in nets:
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != "PIN" and components.get(instance, ("",))[0] in TIES]
        if not drivers:
            continue
        if len(drivers) > 1:
            errors.append(f"{net}: {len(drivers)} tie cells")
            continue
        tie, tie_pin = drivers[0]
        driven.add(tie)
        master = components[tie][0]
        loads = [connection for connection in connections if connection != drivers[0]]
        if not loads:
            if REVISION_TIE.fullmatch(tie):
                open_revision.append(tie)
            elif left_open(tie):
                open_spare.append(tie)
            else:
                errors.append(f"{net}: tie cell {tie} without loads")
            continue
        try:
            origin = pin_location(components, sizes, pins, scale, tie, tie_pin)
        except ParseError as error:
            errors.append(str(error))
            continue
        found = set()
        for instance, pin in loads:
            if instance == "PIN" or instance not in components:
                errors.append(f"{net}: load {instance} {pin} is no cell pin")
                continue
            load_master = components[instance][0]
            if instance in used:
                kind = USED
            elif instance.startswith("spare_"):
                kind = SPARE
            elif REVISION_TIE.fullmatch(tie):
                kind = REVISION
            else:
                kind = next((kind for kind, rule in RULES if rule(load_master, pin)), None)
            if kind is None:
                errors.append(f"{net}: no kind for {instance}/{pin} ({load_master})")
                continue
            found.add(kind)
            table[kind]["loads"] += 1
            try:
                x, y = pin_location(components, sizes, pins, scale, instance, pin)
            except ParseError as error:
                errors.append(str(error))
                continue
            distance = abs(x - origin[0]) + abs(y - origin[1])
            group = SPARE if kind == SPARE else "functional"
            where = f"{instance}/{pin} from {tie}"
            farthest[group] = max(farthest[group], (distance, where))
            if group == "functional" and distance > BOUND:
                over.append((distance, where))
        if not found:
            continue
        kind = found.pop() if len(found) == 1 else MIXED
        table[kind]["ties"] += 1
        table[kind]["area"] += sizes[master][0] * sizes[master][1]
        fanouts[len(loads)] = fanouts.get(len(loads), 0) + 1

    unconnected = [name for name, (master, _) in components.items()
                   if master in TIES and name not in driven and not REVISION_TIE.fullmatch(name)]
    open_spare += [name for name in unconnected if left_open(name)]
    unconnected = [name for name in unconnected if not left_open(name)]
    errors += [f"tie cell {name} drives no net" for name in unconnected]
    if errors:
        for line in errors[:20]:
            print(f"tie_loads: {line}", file=sys.stderr)
        if len(errors) > 20:
            print(f"tie_loads: {len(errors) - 20} more", file=sys.stderr)
        sys.exit(1)

    print(f"{'kind':22} {'loads':>7} {'ties':>6} {'area um2':>10}")
    for kind in kinds:
        row = table[kind]
        print(f"{kind:22} {row['loads']:7} {row['ties']:6} {row['area']:10.0f}")
    print(f"{'total':22} {sum(row['loads'] for row in table.values()):7} "
          f"{sum(row['ties'] for row in table.values()):6} {sum(row['area'] for row in table.values()):10.0f}")
    if open_revision:
        print(f"open revision ties: {len(open_revision)}")
    if args.used_spares:
        print(f"used spares: {len(used)} in {len(used_clusters)} clusters, their spare ties left without loads: "
              f"{len(open_spare)}{' (' + ' '.join(sorted(open_spare)) + ')' if open_spare else ''}")
    print("ties by fanout: " + ", ".join(f"{fanout}: {count}" for fanout, count in sorted(fanouts.items())))
    for group in ("functional", SPARE):
        distance, where = farthest[group]
        if where:
            print(f"farthest {group} load from its tie: {distance:.1f} um ({where})")
    for distance, where in sorted(over, reverse=True)[:10]:
        print(f"over {BOUND:.0f} um: {distance:.1f} um ({where})")
    if over:
        loads = "1 functional load" if len(over) == 1 else f"{len(over)} functional loads"
        print(f"FAIL: {loads} over {BOUND:.0f} um")
        sys.exit(1)
    print(f"ok: every functional load within {BOUND:.0f} um of its tie")


if __name__ == "__main__":
    main()
