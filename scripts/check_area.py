#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--band-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=53.0)
parser.add_argument("--channel", type=float, default=40.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


# cell sizes
sizes = {}
classes = {}
for path in args.lef:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[:1] == ["CLASS"] and name:
            classes.setdefault(name, words[1])
        elif words[:1] == ["END"] and words[1:] == [name]:
            name = None


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count_x, step_x = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            x, y, orient = float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)
            components.append((name, master, x, y, orient))
    return die, rows, components


# partition utilization
die, rows, components = read_def(args.band_def)
row_height = 3.78
core_x0 = min(row[0] for row in rows)
core_y0 = min(row[1] for row in rows)
core_x1 = max(row[0] + row[2] * row[3] for row in rows)
core_y1 = max(row[1] for row in rows) + row_height
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
cell_area = 0.0
macro_area = 0.0
missing = set()
for name, master, x, y, orient in components:
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if classes.get(master) == "BLOCK":
        macro_area += width * height
    else:
        cell_area += width * height
if missing:
    failures.append("no LEF size for " + ", ".join(sorted(missing)))
utilization = 100.0 * (cell_area + macro_area) / core_area
say(f"bb_band utilization {utilization:.1f}% of the core ({cell_area:,.0f} um2 of cells and "
    f"{macro_area:,.0f} um2 of macros in {core_area:,.0f} um2), target at most {args.utilization:g}%")
row_area = sum(count * step * row_height for x, y, count, step in rows)
say(f"bb_band standard cells fill {100.0 * cell_area / row_area:.1f}% of the free rows ({row_area:,.0f} um2), not judged")
if utilization > args.utilization:
    failures.append(f"bb_band utilization {utilization:.1f}% over {args.utilization:g}%")

# channels between the partitions at the top
try:
    die, rows, components = read_def(args.top_def)
except (OSError, ValueError, AttributeError) as error:
    say(f"scafell_bb channels not measured ({error})")
    failures.append("top channels not measured")
    components = None

if components is not None:
    bands = []
    cells = []
    for name, master, x, y, orient in components:
        if master == "bb_band":
            width, height = sizes["bb_band"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            bands.append((name, x, y, x + width, y + height))
        elif classes.get(master) != "BLOCK" and not master.startswith("sg13g2_fill"):
            cells.append((x, y))
    if len(bands) != 4:
        failures.append(f"{len(bands)} partitions placed at the top")

    def empty(x0, y0, x1, y1):
        return not any(x0 < x < x1 and y0 < y < y1 for x, y in cells)

    # a gap with no cell in it is a channel, so the column does not count
    channels = []
    for index, first in enumerate(bands):
        for second in bands[index + 1:]:
            for low, high in ((first, second), (second, first)):
                _, low_x0, low_y0, low_x1, low_y1 = low
                _, high_x0, high_y0, high_x1, high_y1 = high
                overlap_x = (max(low_x0, high_x0), min(low_x1, high_x1))
                overlap_y = (max(low_y0, high_y0), min(low_y1, high_y1))
                if low_y1 <= high_y0 and overlap_x[1] > overlap_x[0]:
                    if empty(overlap_x[0], low_y1, overlap_x[1], high_y0):
                        channels.append((f"{low[0]} to {high[0]}", high_y0 - low_y1))
                if low_x1 <= high_x0 and overlap_y[1] > overlap_y[0]:
                    if empty(low_x1, overlap_y[0], high_x0, overlap_y[1]):
                        channels.append((f"{low[0]} to {high[0]}", high_x0 - low_x1))
        name, x0, y0, x1, y1 = first
        for side, gap in (("west", x0 - die[0]), ("south", y0 - die[1]), ("east", die[2] - x1), ("north", die[3] - y1)):
            box = {"west": (die[0], y0, x0, y1), "south": (x0, die[1], x1, y0),
                   "east": (x1, y0, die[2], y1), "north": (x0, y1, x1, die[3])}[side]
            blocked = any(other[1] < box[2] and box[0] < other[3] and other[2] < box[3] and box[1] < other[4]
                          for other in bands if other is not first)
            if empty(*box) and not blocked:
                channels.append((f"{name} to the {side} die edge", gap))
    for label, width in channels:
        say(f"scafell_bb channel {label} {width:.2f} um, target at most {args.channel:g} um")
        if width > args.channel + 1e-6:
            failures.append(f"channel {label} {width:.2f} um")
    if not channels:
        failures.append("no channel found between the partitions")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print("check-area FAIL: " + "; ".join(failures))
    sys.exit(1)
print("check-area PASS")
