#!/usr/bin/env python3
"""Bad inputs for the spare and tie checks, cut from a routed layout.

usage: check_cases.py --def DEF --lef LEF... --out DIR --reach UM --area UM2 [--utilization PERCENT]
                      [--used-spares FILE]

Each case is a copy of the routed DEF with one fault put in, or the routed
DEF against a bound that it misses. check_spares.py and tie_loads.py must
fail on every case and pass on the routed DEF itself. The script prints one
line for each case with the verdict lines that the fault added, and exits
nonzero when a check passes a bad input, fails the good one, or a fault
cannot be put in. With --used-spares, both checks take the list, the faults
go into a cluster that gave no used spare, and three cases are added: a used
spare with its inputs back on its spare tie, a used spare without loads, and
a spare tie without loads in a cluster that gave none.
"""

import argparse
import os
import re
import subprocess
import sys

from check_spares import ReadError, read_lefs
from tie_loads import ParseError, read_used_spares

HERE = os.path.dirname(os.path.abspath(__file__))


class CaseError(Exception):
    pass


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    position = start
    for statement in text[start:end].split(";"):
        yield position, statement
        position += len(statement) + 1


def find_net(text, pin):
    """Start and end of the net statement that holds pin, a (cell, pin) pair."""
    wanted = f"( {pin[0]} {pin[1]} )"
    for position, statement in net_statements(text):
        if wanted in statement.split("+")[0]:
            return position, position + len(statement)
    raise CaseError(f"no net holds {pin[0]}/{pin[1]}")


def move_pin(text, pin, to_pin):
    """The pin leaves its net and joins the net of to_pin."""
    wanted = f" ( {pin[0]} {pin[1]} )"
    start, end = find_net(text, pin)
    text = text[:start] + text[start:end].replace(wanted, "", 1) + text[end:]
    start, end = find_net(text, to_pin)
    anchor = f"( {to_pin[0]} {to_pin[1]} )"
    return text[:start] + text[start:end].replace(anchor, anchor + wanted, 1) + text[end:]


def set_master(text, cell, master):
    pattern = re.compile(rf"(\n\s*- {re.escape(cell)} )(\S+)")
    text, count = pattern.subn(rf"\g<1>{master}", text, count=1)
    if count != 1:
        raise CaseError(f"no component {cell}")
    return text


def shift_cell(text, cell, dx):
    pattern = re.compile(rf"\n\s*- {re.escape(cell)} \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( (-?\d+) (-?\d+)")
    match = pattern.search(text)
    if not match:
        raise CaseError(f"no placed component {cell}")
    return text[:match.start(1)] + f"{int(match.group(1)) + dx} {match.group(2)}" + text[match.end(2):]


def drop_pin(text, pin):
    """The pin leaves its net."""
    start, end = find_net(text, pin)
    return text[:start] + text[start:end].replace(f" ( {pin[0]} {pin[1]} )", "", 1) + text[end:]


def strip_loads(text, pin):
    """The net of pin keeps pin alone."""
    start, end = find_net(text, pin)
    statement = text[start:end]
    head = re.match(r"\s*- \S+", statement).group(0)
    rest = statement.split("+", 1)
    tail = " +" + rest[1] if len(rest) > 1 else ""
    return text[:start] + f"{head} ( {pin[0]} {pin[1]} ){tail}" + text[end:]


def pin_on_net(text, pin, other):
    start, end = find_net(text, pin)
    return f"( {other[0]} {other[1]} )" in text[start:end].split("+")[0]


def spare_back_on_tie(text, cell, inputs):
    """Every input of a used spare back on a tie of its own cluster that still has a net."""
    cluster = re.match(r"spare_\d+", cell).group(0)
    ties = re.findall(rf"\( ({cluster}_tielo_\d+) L_LO \)", text[text.index("\nNETS "):])
    if not ties:
        raise CaseError(f"no tielo of {cluster} on a net")
    tie = (ties[0], "L_LO")
    for pin in inputs:
        if not pin_on_net(text, (cell, pin), tie):
            text = move_pin(text, (cell, pin), tie)
    return text


def functional_tie_load(text):
    """A flop reset pin held by a functional tie."""
    for _, statement in net_statements(text):
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        ties = [cell for cell, pin in pins if pin in ("L_HI", "L_LO")]
        if not ties or ties[0].startswith("spare_") or ties[0].startswith("u_regs.u_revision"):
            continue
        for cell, pin in pins:
            if pin == "RESET_B" and not cell.startswith("spare_"):
                return cell, pin
    raise CaseError("no flop reset pin on a functional tie")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--used-spares")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.def_path) as handle:
        good = handle.read()
    used = {}
    if args.used_spares:
        try:
            used = read_used_spares(args.used_spares)
            macros = read_lefs(args.lef)
        except (ParseError, ReadError, OSError, IndexError, ValueError) as error:
            print(f"check-cases FAIL: cannot read the used spares or the LEF: {error}")
            sys.exit(1)
    listing = ["--used-spares", os.path.abspath(args.used_spares)] if args.used_spares else []

    spares = [sys.executable, os.path.join(HERE, "check_spares.py"), "--lef", *args.lef] + listing
    ties = [sys.executable, os.path.join(HERE, "tie_loads.py")]
    utilization = [] if args.utilization is None else ["--utilization", str(args.utilization)]
    bounds = ["--reach", str(args.reach), "--area", str(args.area)] + utilization

    used_clusters = {cluster for _, cluster in used.values()}
    clusters = sorted({m.group(1) for m in re.finditer(r"\n\s*- (spare_\d+)_tielo_0 ", good)
                       if int(m.group(1)[6:]) not in used_clusters})
    if not clusters:
        print("check-cases FAIL: no spare cluster in the layout" + (" without a used spare" if used else ""))
        sys.exit(1)
    first = clusters[0]

    cases = []
    try:
        # spares, each fault in a copy
        cases.append(("spare resized", "spares", set_master(good, f"{first}_nand2_1_1", "sg13g2_nand2_2"), bounds))
        load = functional_tie_load(good)
        cases.append(("functional load on a spare tie", "spares",
                      move_pin(good, load, (f"{first}_tielo_0", "L_LO")), bounds))
        cases.append(("spare input on a functional tie", "spares",
                      move_pin(good, (f"{first}_inv_2_0", "A"), load), bounds))
        cases.append(("spare flop out of its chain", "spares",
                      move_pin(good, (f"{first}_sdfrbpq_1_0", "SCD"), (f"{first}_sdfrbpq_1_0", "Q")), bounds))
        # spares, the routed layout against bounds that it misses
        cases.append(("distance bound 100 um", "spares", good,
                      ["--reach", "100", "--area", str(args.area)] + utilization))
        cases.append(("area bound 1,000 um2", "spares", good,
                      ["--reach", str(args.reach), "--area", "1000"] + utilization))
        if utilization:
            cases.append(("utilization bound 50%", "spares", good,
                          ["--reach", str(args.reach), "--area", str(args.area), "--utilization", "50"]))
        # tie loads: a flop held by a functional tie moved 100 um away
        cases.append(("tie load 100 um away", "ties", shift_cell(good, load[0], 100000), []))
        # used spares: one back on its tie, one without loads, an idle tie where no spare was used
        if used:
            cell = sorted(used)[0]
            pins = macros[used[cell][0]]["pins"]
            inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            output = next(pin for pin, info in pins.items() if info["direction"] == "OUTPUT")
            cases.append(("used spare back on its tie", "spares", spare_back_on_tie(good, cell, inputs), bounds))
            cases.append(("used spare without loads", "spares", drop_pin(good, (cell, output)), bounds))
            cases.append(("spare tie without loads in an unused cluster", "ties",
                          strip_loads(good, (f"{first}_tielo_0", "L_LO")), []))
    except CaseError as error:
        print(f"check-cases FAIL: a fault cannot be put in: {error}")
        sys.exit(1)

    failed = False
    seen = {}
    runs = [("routed layout", "spares", good, bounds), ("routed layout", "ties", good, [])] + cases
    for name, check, text, extra in runs:
        path = args.def_path
        if text is not good:
            path = os.path.join(args.out, re.sub(r"[^a-z0-9]+", "_", f"{check} {name}".lower()) + ".def")
            with open(path, "w") as handle:
                handle.write(text)
        if check == "spares":
            status, lines = run(spares + ["--def", path] + extra)
        else:
            status, lines = run(ties + [path] + args.lef + listing)
        # the verdict lines, those of the routed layout left out for a case
        verdict = [line for line in lines if "FAIL" in line or line.startswith(("ok:", "over ", "tie_loads:"))]
        if name == "routed layout":
            seen[check] = set(verdict)
            shown = verdict[-2:]
        else:
            shown = [line for line in verdict if line not in seen[check]][:3]
        should_pass = name == "routed layout"
        ok = (status == 0) == should_pass
        failed |= not ok
        print(f"{'ok  ' if ok else 'MISS'} {check:6} {name}: exit {status}, "
              f"{'as it should' if ok else 'but it should not'} ({'should pass' if should_pass else 'should fail'})")
        for line in shown:
            print(f"       {line}")
    print(f"check-cases {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
