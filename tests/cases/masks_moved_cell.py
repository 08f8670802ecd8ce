#!/usr/bin/env python3
"""Copy of a GDS file with one standard cell of the top moved.

usage: masks_moved_cell.py IN.gds OUT.gds [--step UM]

The moved cell is the lowest, then leftmost logic cell placed directly in
the top cell (fill, decap, tap and antenna cells are passed over). It is
moved right by the step, 10 um unless given.
"""

import argparse
import re
import sys

import klayout.db as db

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--step", type=float, default=10.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"masks_moved_cell: {len(tops)} top cells in {args.source}")
    top = tops[0]

    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_") and not PHYSICAL.match(instance.cell.name)
                  and not instance.is_regular_array()]
    if not candidates:
        sys.exit(f"masks_moved_cell: no logic cell in the top of {args.source}")
    chosen = min(candidates, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    before = chosen.bbox().to_dtype(layout.dbu)
    chosen.transform(db.Trans(int(round(args.step / layout.dbu)), 0))
    after = chosen.bbox().to_dtype(layout.dbu)

    layout.write(args.copy)
    print(f"moved {chosen.cell.name} from ({before.left:.2f} {before.bottom:.2f}) "
          f"to ({after.left:.2f} {after.bottom:.2f}) in {args.copy}")


if __name__ == "__main__":
    main()
