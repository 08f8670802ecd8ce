#!/usr/bin/env python3
"""Bad inputs for the spare and tie checks, cut from a routed layout.

usage: check_cases.py --def DEF --lef LEF... --out DIR --reach UM --area UM2 [--utilization PERCENT]

Each case is a copy of the routed DEF with one fault put in, or the routed
DEF against a bound that it misses. check_spares.py and tie_loads.py must
fail on every case and pass on the routed DEF itself. The script prints one
line for each case with the verdict lines that the fault added, and exits
nonzero when a check passes a bad input, fails the good one, or a fault
cannot be put in.
"""

import argparse
import os
import re
import subprocess
import sys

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
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.def_path) as handle:
        good = handle.read()

    spares = [sys.executable, os.path.join(HERE, "check_spares.py"), "--lef", *args.lef]
    ties = [sys.executable, os.path.join(HERE, "tie_loads.py")]
    utilization = [] if args.utilization is None else ["--utilization", str(args.utilization)]
    bounds = ["--reach", str(args.reach), "--area", str(args.area)] + utilization

    clusters = sorted({m.group(1) for m in re.finditer(r"\n\s*- (spare_\d+)_tielo_0 ", good)})
    if not clusters:
        print("check-cases FAIL: no spare cluster in the layout")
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
            status, lines = run(ties + [path] + args.lef)
        # the verdict lines, those of the routed layout left out for a case
        verdict = [line for line in lines if "FAIL" in line or line.startswith(("ok:", "over "))]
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
