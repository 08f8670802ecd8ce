#!/usr/bin/env python3
"""The [frozen] exceptions of the ECO's sign-off, from the ECO stage's report and patch."""

import json
import sys


def main():
    report, patch = sys.argv[1], sys.argv[2]
    removed = []
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "removed":
                removed.append(fields[1].replace("\\", ""))
    with open(patch) as handle:
        registers = [entry["name"] for entry in json.load(handle)["instances"] if entry["kind"] == "register"]
    if not removed or not registers:
        sys.exit("eco_frozen: no removed cells or no new registers found")

    names = sorted(removed) + sorted(registers) + ["eco_clock_leaf_*"]
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
