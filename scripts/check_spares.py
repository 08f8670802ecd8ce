#!/usr/bin/env python3
"""Spare cell clusters of a routed level against their bounds.

usage: check_spares.py --def DEF --lef LEF... --reach UM --area UM2 [--utilization PERCENT] [--level NAME]
                       [--used-spares FILE]

Spare cells are found by their names, spare_<cluster>_<cell>_<index>. The
check prints its figures and one PASS or FAIL line for each rule, and exits
nonzero when a rule fails or the layout cannot be read.

The spares that a metal-only change used (--used-spares, the list that the
change writes) are judged as functional logic: every input is driven, at
least one input has left the spare tie, an input that the new function does
not use may stay on its own cluster's tie, and the output has loads. A spare
tie that the change left without loads is accepted, and the rest of each
cluster is checked as before.
"""

import argparse
import re
import sys

from tie_loads import ParseError, read_used_spares

CONTENTS = {
    "inv_2": 2, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "o21ai_1": 1,
    "mux2_1": 1, "xor2_1": 1, "buf_4": 1, "sdfrbpq_1": 2,
}
FLOP = "sdfrbpq_1"
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
FANOUT = 8
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+_\d+|tielo|tiehi)_(\d+)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


class ReadError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": None, "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and not pin and words[0] == "CLASS":
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise ReadError("no MACRO in the LEF files")
    return macros


def statements(deffile, section):
    pending = ""
    for line in deffile:
        if line.startswith(f"END {section}"):
            return
        pending += line
        if ";" in line:
            words = pending.split()
            pending = ""
            if words:
                yield words
    raise ReadError(f"no END {section}")


def read_def(path):
    scale = None
    rows = []
    components = {}
    nets = {}
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["ROW"]:
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[:1] == ["COMPONENTS"]:
                for statement in statements(deffile, "COMPONENTS"):
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    components[statement[1]] = (statement[2], place)
            elif words[:1] == ["NETS"]:
                for statement in statements(deffile, "NETS"):
                    pins = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    nets[statement[1]] = pins
    if scale is None or not rows or not components or not nets:
        raise ReadError(f"{path}: no UNITS, ROW, COMPONENTS or NETS")
    return scale, rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--level", default="")
    parser.add_argument("--used-spares")
    args = parser.parse_args()
    label = f"{args.level} " if args.level else ""

    try:
        macros = read_lefs(args.lef)
        scale, rows, components, nets = read_def(args.def_path)
        used_spares = read_used_spares(args.used_spares) if args.used_spares else {}
    except (ReadError, ParseError, OSError, IndexError, ValueError) as error:
        print(f"{label}check-spares FAIL: cannot read the layout: {error}")
        sys.exit(2)

    unknown = sorted({master for master, _ in components.values() if master not in macros})
    unplaced = sorted(name for name, (_, place) in components.items() if place is None)
    if unknown or unplaced:
        print(f"{label}check-spares FAIL: cannot read the layout: "
              f"{len(unknown)} masters without LEF ({' '.join(unknown[:5])}), {len(unplaced)} cells unplaced")
        sys.exit(2)

    results = []

    def judge(rule, failures):
        results.append((rule, failures))

    def size(name):
        return macros[components[name][0]]["size"]

    def box(name):
        master, (x, y, orient) = components[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / scale, y / scale, x / scale + width, y / scale + height

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # connections of every cell pin
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            if instance not in components:
                print(f"{label}check-spares FAIL: cannot read the layout: net {net} names no cell {instance}")
                sys.exit(2)
            direction = macros[components[instance][0]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
        if net not in drivers and any(instance == "PIN" for instance, _ in connections):
            drivers[net] = ("PIN", next(pin for instance, pin in connections if instance == "PIN"))

    # clusters by name
    clusters = {}
    misnamed = []
    for name, (master, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match or master != f"sg13g2_{match.group(2)}":
            misnamed.append(f"{name} ({master})")
            continue
        clusters.setdefault(match.group(1), []).append(name)
    judge("spare names", misnamed)

    spare_area = sum(size(name)[0] * size(name)[1] for names in clusters.values() for name in names)
    print(f"{label}clusters: {len(clusters)}, {sum(len(names) for names in clusters.values())} cells, "
          f"{spare_area:,.1f} um2 (bound {args.area:,.0f} um2)")
    judge("cluster count", [] if clusters else ["no spare clusters"])
    judge("spare area", [] if spare_area <= args.area else [f"{spare_area:,.1f} um2 over {args.area:,.0f} um2"])

    # contents
    incomplete = []
    for cluster, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            kind = SPARE.fullmatch(name).group(2)
            counts[kind] = counts.get(kind, 0) + 1
        wrong = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, count in CONTENTS.items()
                 if counts.get(kind, 0) != count]
        if not counts.get("tielo") or not counts.get("tiehi"):
            wrong.append("no tielo or no tiehi")
        if wrong:
            incomplete.append(f"spare_{cluster}: {', '.join(wrong)}")
    judge("cluster contents", incomplete)

    # distance from every functional standard cell to the nearest cluster centre
    centres = {}
    for cluster, names in clusters.items():
        boxes = [box(name) for name in names]
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    farthest = (0.0, None, None)
    functional = 0
    for name, (master, _) in components.items():
        if (name.startswith("spare_") or macros[master]["class"] != "CORE" or PHYSICAL.match(master)
                or not any(pin["use"] == "SIGNAL" for pin in macros[master]["pins"].values())):
            continue
        functional += 1
        if not centres:
            continue
        x, y = centre(name)
        cluster, distance = min(((cluster, abs(x - cx) + abs(y - cy)) for cluster, (cx, cy) in centres.items()),
                                key=lambda item: item[1])
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    if centres:
        print(f"{label}farthest functional cell from a cluster centre: {farthest[0]:.1f} um "
              f"({farthest[1].replace(chr(92), '')} to spare_{farthest[2]}), {functional} cells, bound {args.reach:g} um")
    judge("distance", [] if centres and farthest[0] <= args.reach else
          [f"{farthest[0]:.1f} um over {args.reach:g} um" if centres else "no cluster centre"])

    # utilization of cells and macros over the core, fill and decap excluded
    if args.utilization is not None:
        x0 = min(row[0] for row in rows) / scale
        y0 = min(row[1] for row in rows) / scale
        height = macros["sg13g2_tielo"]["size"][1]
        x1 = max(row[0] + row[2] * row[3] for row in rows) / scale
        y1 = max(row[1] for row in rows) / scale + height
        core = (x1 - x0) * (y1 - y0)
        used = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, _ in components.values()
                   if not re.match(r"sg13g2_(fill|decap)", master))
        utilization = 100 * used / core
        print(f"{label}utilization with spares: {utilization:.2f}% ({used:,.0f} um2 in {core:,.0f} um2), "
              f"without: {100 * (used - spare_area) / core:.2f}%, bound {args.utilization:g}%")
        judge("utilization", [] if utilization <= args.utilization else
              [f"{utilization:.2f}% over {args.utilization:g}%"])

    # spare and functional ties apart, every spare input on its own cluster's tie
    mixed = []
    spare_ties = 0
    for net, connections in nets.items():
        driver = drivers.get(net)
        if not driver or driver[0] == "PIN" or components[driver[0]][0] not in TIES:
            continue
        tie = driver[0]
        loads = [instance for instance, pin in connections if (instance, pin) != driver]
        if tie.startswith("spare_"):
            spare_ties += 1
            cluster = SPARE.fullmatch(tie).group(1) if SPARE.fullmatch(tie) else None
            strangers = [load for load in loads if not load.startswith(f"spare_{cluster}_")]
            if strangers:
                mixed.append(f"{tie} drives {len(strangers)} other loads ({strangers[0]})")
            if len(loads) > FANOUT:
                mixed.append(f"{tie} drives {len(loads)} loads, over {FANOUT}")
        elif any(load.startswith("spare_") and load not in used_spares for load in loads):
            mixed.append(f"functional tie {tie} drives spare "
                         f"{next(l for l in loads if l.startswith('spare_') and l not in used_spares)}")
    wanted_high = {"RESET_B"}
    for names in clusters.values():
        for name in names:
            master = components[name][0]
            if master in TIES or name in used_spares:
                continue
            for pin, info in macros[master]["pins"].items():
                if info["direction"] != "INPUT" or info["use"] != "SIGNAL":
                    continue
                if master.endswith(FLOP) and pin not in ("D", "RESET_B"):
                    continue
                net = pin_net.get((name, pin))
                driver = drivers.get(net)
                tie = driver[0] if driver else None
                want = "sg13g2_tiehi" if pin in wanted_high else "sg13g2_tielo"
                if tie is None or tie == "PIN" or components[tie][0] != want or not tie.startswith("spare_"):
                    mixed.append(f"{name}/{pin} is not on a spare {want[7:]}")
            if not master.endswith(FLOP):
                for pin, info in macros[master]["pins"].items():
                    net = pin_net.get((name, pin))
                    if info["direction"] == "OUTPUT" and net and len(nets[net]) > 1:
                        mixed.append(f"{name}/{pin} drives {net}")
    print(f"{label}spare ties: {spare_ties}, each on its own cluster's inputs only")
    judge("ties apart", mixed)

    # used spares as functional logic
    if args.used_spares:
        wrong = []
        kept = 0
        for name, (master, cluster) in sorted(used_spares.items()):
            if name not in components or components[name][0] != master:
                wrong.append(f"{name} is not a {master} of the layout")
                continue
            if master.endswith(FLOP):
                wrong.append(f"{name} is a spare flop")
                continue
            own_tie = f"spare_{SPARE.fullmatch(name).group(1)}_tie"
            moved = 0
            for pin, info in macros[master]["pins"].items():
                if info["use"] != "SIGNAL" or info["direction"] not in ("INPUT", "OUTPUT"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if not net or len(nets[net]) < 2:
                        wrong.append(f"{name}/{pin} drives no load")
                    continue
                driver = drivers.get(net)
                if driver is None:
                    wrong.append(f"{name}/{pin} is not driven")
                elif driver[0].startswith(own_tie):
                    kept += 1
                elif driver[0] == "PIN" or components[driver[0]][0] not in TIES:
                    moved += 1
            if not moved:
                wrong.append(f"{name} has every input on a tie")
        idle = []
        for names in clusters.values():
            for name in names:
                master = components[name][0]
                if master in TIES:
                    net = pin_net.get((name, TIES[master]))
                    if not net or len(nets[net]) < 2:
                        idle.append(name)
        used_clusters = {cluster for _, cluster in used_spares.values()}
        print(f"{label}used spares: {len(used_spares)} in {len(used_clusters)} clusters, "
              f"{kept} of their inputs left on a spare tie, {len(idle)} spare ties left without loads")
        judge("used spares", wrong)

    # spare flops: clocked, and in a chain through SCD and Q, SCE on the scan enable
    def follow(net, forward, depth=0):
        # through buffers and inverters to the next scan flop or port
        if net is None or depth > 16:
            return None
        if forward:
            for instance, pin in nets[net]:
                if instance == "PIN":
                    return "PIN " + pin
                master = components[instance][0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    return instance
                if re.match(r"sg13g2_(buf_|dlygate|inv_)", master):
                    output = next((p for p, i in macros[master]["pins"].items() if i["direction"] == "OUTPUT"), None)
                    found = follow(pin_net.get((instance, output)), True, depth + 1)
                    if found:
                        return found
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return "PIN " + pin
        master = components[instance][0]
        if master.startswith("sg13g2_sdf") and pin == "Q":
            return instance
        if re.match(r"sg13g2_(buf_|dlygate|inv_)", master):
            return follow(pin_net.get((instance, "A")), False, depth + 1)
        return None

    def root(net):
        # back through buffers and inverters to the net the tree or repair started from
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or not re.match(r"sg13g2_(buf|inv)_", components[driver[0]][0]):
                return net
            net = pin_net.get((driver[0], "A"))
        return None

    loose = []
    chained = 0
    clocks = {}
    scan_enable = {root(pin_net.get((name, "SCE"))) for name, (master, _) in components.items()
                   if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    for names in clusters.values():
        for name in names:
            if not components[name][0].endswith(FLOP):
                continue
            clock = pin_net.get((name, "CLK"))
            driver = drivers.get(clock)
            if driver is None or (driver[0] != "PIN" and components[driver[0]][0] in TIES):
                loose.append(f"{name} has no clock")
            else:
                clocks[root(clock)] = clocks.get(root(clock), 0) + 1
            sce = root(pin_net.get((name, "SCE")))
            if sce is None or sce not in scan_enable:
                loose.append(f"{name}/SCE is not on the scan enable of the functional flops")
            before = follow(pin_net.get((name, "SCD")), False)
            after = follow(pin_net.get((name, "Q")), True)
            if before is None or before == name or after is None or after == name:
                loose.append(f"{name} is in no chain (from {before}, to {after})")
            else:
                chained += 1
    print(f"{label}spare flops in chains: {chained}, by clock root: "
          + ", ".join(f"{str(net).replace(chr(92), '')} {count}" for net, count in sorted(clocks.items(), key=str)))
    judge("spare flops", loose)

    failed = False
    for rule, failures in results:
        if failures:
            failed = True
            shown = "; ".join(failures[:3]) + (f"; {len(failures) - 3} more" if len(failures) > 3 else "")
            print(f"{label}{rule}: FAIL: {shown}")
        else:
            print(f"{label}{rule}: PASS")
    print(f"{label}check-spares {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
