#!/usr/bin/env python3
"""Count and area of the instances of a layout by class.

usage: cell_classes.py DEF LEF... [--used-spares FILE]

Every instance falls in the first class whose rule it meets, by master or by
the name that the flow gives it. An instance that meets no rule is an error.
The spares that a metal-only change used (--used-spares) are logic, in a
class of their own.
"""

import argparse
import re
import sys

from tie_loads import ParseError, read_used_spares

# (class, rule on instance name and master), first match wins
RULES = [
    ("macros", lambda name, master: master == "bb_band" or master.startswith("RM_IHPSG13_")),
    ("fill and physical", lambda name, master: re.match(r"sg13g2_(fill|decap)", master) is not None),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("spare ties", lambda name, master: name.startswith("spare_") and master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("spare flops", lambda name, master: name.startswith("spare_") and master.startswith("sg13g2_sdf")),
    ("spare logic", lambda name, master: name.startswith("spare_")),
    ("tie cells", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock trunk", lambda name, master: re.fullmatch(r"(clk_core|test_clk)_\w+_buffer", name) is not None),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|delaybuf)_", name) is not None),
    ("ECO clock leaves", lambda name, master: re.fullmatch(r"eco_clock_leaf_\d+", name) is not None),
    ("ECO logic", lambda name, master: re.fullmatch(r"eco_\d+", name) is not None),
    ("ECO clones, isolation", lambda name, master: re.fullmatch(r"eco_(clone|isolation)_\d+", name) is not None),
    ("hold buffers", lambda name, master: re.fullmatch(r"hold\d+", name) is not None),
    ("repair buffers", lambda name, master: re.fullmatch(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+",
                                                        name) is not None),
    ("remapped gates", lambda name, master: re.fullmatch(r"remap\d+", name) is not None),
    ("scan and port buffers", lambda name, master: re.fullmatch(r"(input|output)\d+|scan_(in|out)_buffer_\d+",
                                                               name) is not None),
    ("synthesis logic", lambda name, master: re.fullmatch(r"_\d+_", name) is not None or "." in name or "$" in name),
]


def master_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def instances(path):
    with open(path) as deffile:
        inside = False
        pending = ""
        for line in deffile:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if not inside:
                continue
            pending += line
            if ";" in line:
                words = pending.split()
                pending = ""
                if words and words[0] == "-":
                    yield words[1].replace("\\", ""), words[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--used-spares")
    args = parser.parse_args()

    rules = RULES
    used = {}
    if args.used_spares:
        try:
            used = read_used_spares(args.used_spares)
        except (ParseError, OSError) as error:
            sys.exit(f"cell_classes: cannot read the used spares: {error}")
        first_spare = next(index for index, (kind, _) in enumerate(RULES) if kind.startswith("spare "))
        rules = RULES[:first_spare] + [("used spares", lambda name, master: name in used)] + RULES[first_spare:]

    areas = master_areas(args.lefs)
    table = {name: [0, 0.0] for name, _ in rules}
    unplaced = []
    missing = set()
    seen = {}
    for name, master in instances(args.def_path):
        if name in used:
            seen[name] = master
        kind = next((kind for kind, rule in rules if rule(name, master)), None)
        if kind is None:
            unplaced.append(f"{name} ({master})")
            continue
        if master not in areas:
            missing.add(master)
            continue
        table[kind][0] += 1
        table[kind][1] += areas[master]
    absent = [f"{name} ({master})" for name, (master, _) in sorted(used.items()) if seen.get(name) != master]
    if unplaced or missing or absent:
        for line in absent:
            print(f"used spare not in the layout: {line}", file=sys.stderr)
        for line in unplaced[:20]:
            print(f"no class: {line}", file=sys.stderr)
        if len(unplaced) > 20:
            print(f"no class: {len(unplaced) - 20} more", file=sys.stderr)
        for master in sorted(missing):
            print(f"no LEF size: {master}", file=sys.stderr)
        sys.exit(1)

    print(f"{'class':24} {'cells':>8} {'area um2':>12}")
    for kind, (count, area) in table.items():
        print(f"{kind:24} {count:8} {area:12.0f}")
    cells = [kind for kind in table if kind not in ("macros", "fill and physical")]
    print(f"{'placed cells':24} {sum(table[kind][0] for kind in cells):8} "
          f"{sum(table[kind][1] for kind in cells):12.0f}")
    spares = [kind for kind in table if kind.startswith("spare ")]
    print(f"{'placed cells, no spares':24} {sum(table[kind][0] for kind in cells if kind not in spares):8} "
          f"{sum(table[kind][1] for kind in cells if kind not in spares):12.0f}")


if __name__ == "__main__":
    main()
