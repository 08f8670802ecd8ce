#!/usr/bin/env python3
"""Sign-off figures of each level as CSV, for runs/signoff.csv.

usage: signoff_csv.py REPORT_JSON...

Reads the report.json that each sign-off run writes into its folder and
prints name,figure,value, a row for each figure, values as %g. The bench's
minimum and maximum of a figure over its runs and the simulation time are
left out, as they repeat the figure or depend on the machine. A report
without figures, or one that is not signed off, is an error.
"""

import json
import sys

LEFT_OUT = ("bench_min_", "bench_max_")
MACHINE = ("rtl_simulation_s",)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    rows = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                report = json.load(handle)
            name = report["name"]
            figures = report["figures"]
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"signoff_csv: cannot read {path}: {error}")
        if verdict != "PASS":
            sys.exit(f"signoff_csv: {path} is {verdict}, not PASS")
        if not figures:
            sys.exit(f"signoff_csv: {path} has no figures")
        for figure, value in figures.items():
            if figure.startswith(LEFT_OUT) or figure in MACHINE:
                continue
            rows.append((name, figure, f"{value:g}"))
    print("name,figure,value")
    for row in sorted(rows):
        print(",".join(row))


if __name__ == "__main__":
    main()
