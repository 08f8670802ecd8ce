#!/usr/bin/env python3
"""Layers of two GDS files whose flattened top-cell geometry differs.

usage: compare_masks.py OLD.gds NEW.gds [--allowed LAYER...] [--report FILE]

Each GDS layer/datatype is compared as drawn in the top cell with its whole
hierarchy, and named from the PDK's KLayout layer table. With --allowed, the
comparison fails when a layer outside the list differs; an entry is a layer
name (every purpose), a name with its purpose (Metal1.pin) or a number pair
(8/0). Exit status 2 means the comparison could not be made.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"compare_masks: cannot run: {error}")

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
WINDOW_SHARE = 0.02


class CompareError(Exception):
    pass


def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer table {path}: {error}") from None
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"no layers in {path}")
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (instance.na, instance.nb, str(instance.a), str(instance.b))
    return key


def instances(cell):
    counts = collections.Counter()
    boxes = collections.defaultdict(list)
    for instance in cell.each_inst():
        key = instance_key(instance)
        counts[key] += 1
        boxes[key].append(instance)
    return counts, boxes


def texts(shapes):
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def reachable(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}


class Layer:
    def __init__(self, info, name):
        self.info = info
        self.name = name
        self.windows = db.Region()
        self.full = []
        self.labels = 0
        self.area = 0.0
        self.pieces = 0
        self.extent = db.Box()
        self.method = "hierarchy"

    @property
    def differs(self):
        return self.area > 0 or self.labels > 0


def compare_cells(old, new, old_top, new_top, layers, index):
    """Mark on each layer the windows of the top cell where the flattened
    geometry may differ, and the layers that a change inside a lower cell
    forces to a full comparison."""
    old_cells = reachable(old, old_top)
    new_cells = reachable(new, new_top)
    tops = {old_top.name, new_top.name}
    pairs = [(old_top, new_top)] + [(old_cells[name], new_cells[name])
                                     for name in sorted(set(old_cells) & set(new_cells) - tops)]
    changed_cells = []
    for old_cell, new_cell in pairs:
        name = new_cell.name
        is_top = old_cell is old_top
        changed = False

        # own shapes and labels
        for layer in layers:
            old_index, new_index = index[layer.info]
            old_shapes, new_shapes = old_cell.shapes(old_index), new_cell.shapes(new_index)
            if old_shapes.is_empty() and new_shapes.is_empty():
                continue
            difference = db.Region(old_shapes) ^ db.Region(new_shapes)
            label_difference = texts(old_shapes) - texts(new_shapes) + (texts(new_shapes) - texts(old_shapes))
            if difference.is_empty() and not label_difference:
                continue
            changed = True
            layer.labels += sum(label_difference.values())
            if is_top:
                layer.windows += difference.extents()
            elif not difference.is_empty():
                layer.full.append(name)

        # instances
        old_counts, old_boxes = instances(old_cell)
        new_counts, new_boxes = instances(new_cell)
        for side, counts, other, boxes, layout in ((0, old_counts, new_counts, old_boxes, old),
                                                    (1, new_counts, old_counts, new_boxes, new)):
            for key in counts:
                surplus = counts[key] - other.get(key, 0)
                if surplus <= 0:
                    continue
                changed = True
                for instance in boxes[key][:surplus]:
                    for layer in layers:
                        layer_index = index[layer.info][side]
                        box = instance.bbox(layer_index)
                        if box.empty():
                            continue
                        if is_top:
                            layer.windows.insert(box)
                            label_iterator = db.RecursiveShapeIterator(layout, instance.cell, layer_index)
                            label_iterator.shape_flags = db.Shapes.STexts
                            layer.labels += sum(1 for _ in label_iterator.each())
                        else:
                            layer.full.append(name)
        if changed:
            changed_cells.append(name)
    return changed_cells, sorted((set(old_cells) ^ set(new_cells)) - tops)


def compare_windows(old, new, old_top, new_top, layer, index):
    windows = layer.windows.merged()
    old_index, new_index = index[layer.info]
    old_shapes = db.Region(db.RecursiveShapeIterator(old, old_top, old_index, windows, False)) & windows
    new_shapes = db.Region(db.RecursiveShapeIterator(new, new_top, new_index, windows, False)) & windows
    difference = old_shapes ^ new_shapes
    layer.area = difference.area() * old.dbu * old.dbu
    layer.pieces = difference.count()
    layer.extent = difference.bbox()


class Collect(db.TileOutputReceiver):
    def __init__(self, layer, dbu):
        self.layer = layer
        self.dbu = dbu

    def put(self, ix, iy, tile, result, dbu, clip):
        area, pieces, box = result
        self.layer.area += area * self.dbu * self.dbu
        self.layer.pieces += pieces
        self.layer.extent += box


def compare_full(old, new, old_top, new_top, layers, index, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = old.dbu
    script = []
    for number, layer in enumerate(layers):
        old_index, new_index = index[layer.info]
        layer.area, layer.pieces, layer.extent, layer.method = 0.0, 0, db.Box(), "flat, tiled"
        processor.input(f"old{number}", old, old_top.cell_index(), old_index)
        processor.input(f"new{number}", new, new_top.cell_index(), new_index)
        processor.output(f"out{number}", Collect(layer, old.dbu))
        script.append(f"var x{number} = (old{number} ^ new{number}) & _tile; "
                      f"_output(out{number}, [x{number}.area, x{number}.count, x{number}.bbox])")
    processor.queue("; ".join(script))
    processor.execute("mask comparison")


def matches(entry, layer):
    if re.fullmatch(r"\d+/\d+", entry):
        return entry == f"{layer.info.layer}/{layer.info.datatype}"
    return entry == layer.name or entry == layer.name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--allowed", nargs="+")
    parser.add_argument("--report")
    parser.add_argument("--top")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_TABLE))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um for the flat comparison")
    parser.add_argument("--full", action="store_true", help="compare every layer flat, tile by tile")
    args = parser.parse_args()

    started = time.time()
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        names = layer_names(args.layer_table)
        known = set(names.values())
        for entry in args.allowed or []:
            if not (re.fullmatch(r"\d+/\d+", entry) or entry in known
                    or any(name.split(".")[0] == entry for name in known)):
                raise CompareError(f"allowed layer {entry} is not in the layer table")
        old, old_top = read_gds(args.old, args.top)
        new, new_top = read_gds(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise CompareError(f"database units differ ({old.dbu} and {new.dbu} um)")

        # every layer of either file, present in both
        infos = {}
        for layout in (old, new):
            for layer_index in layout.layer_indexes():
                info = layout.get_info(layer_index)
                infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
        layers = [Layer(infos[key], names.get(key, f"{key[0]}/{key[1]} (not in the layer table)"))
                  for key in sorted(infos)]
        index = {layer.info: (old.layer(layer.info), new.layer(layer.info)) for layer in layers}

        say(f"old: {args.old} (top {old_top.name})")
        say(f"new: {args.new} (top {new_top.name})")
        if args.full:
            compare_full(old, new, old_top, new_top, layers, index, args.threads, args.tile)
        else:
            changed, unmatched = compare_cells(old, new, old_top, new_top, layers, index)
            say(f"cells changed: {len(changed)} ({', '.join(changed[:8])}{', ...' if len(changed) > 8 else ''}), "
                f"cells in one file only: {len(unmatched)}")
            # windows over a large part of the die (cells renamed on the way to GDS, for
            # example) are compared tile by tile instead, which is slower but bounded in memory
            die = old_top.bbox().area()
            for layer in layers:
                if not layer.full and layer.windows.merged().area() > WINDOW_SHARE * die:
                    layer.full.append("windows")
            for layer in layers:
                if not layer.windows.is_empty() and not layer.full:
                    compare_windows(old, new, old_top, new_top, layer, index)
                    layer.method = "windows"
            forced = [layer for layer in layers if layer.full]
            if forced:
                compare_full(old, new, old_top, new_top, forced, index, args.threads, args.tile)
    except (CompareError, RuntimeError) as error:
        say(f"compare_masks: cannot compare: {error}")
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\nFAIL\n")
        sys.exit(2)

    # per layer, then the verdict
    say("")
    say(f"{'layer':34} {'gds':>7} {'differs':>8} {'area um2':>12} {'pieces':>7} {'labels':>7}  extent um, method")
    for layer in layers:
        gds = f"{layer.info.layer}/{layer.info.datatype}"
        extent = "-"
        if not layer.extent.empty():
            box = layer.extent.to_dtype(old.dbu)
            extent = f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})"
        say(f"{layer.name:34} {gds:>7} {'yes' if layer.differs else 'no':>8} {layer.area:12.3f} "
            f"{layer.pieces:7} {layer.labels:7}  {extent}, {layer.method}")

    differing = [layer for layer in layers if layer.differs]
    say("")
    say(f"masks that differ: {len(differing)}"
        + (": " + ", ".join(f"{layer.name} ({layer.info.layer}/{layer.info.datatype})" for layer in differing)
           if differing else ""))
    failed = False
    if args.allowed is not None:
        outside = [layer for layer in differing if not any(matches(entry, layer) for entry in args.allowed)]
        say(f"allowed: {' '.join(args.allowed)}")
        say(f"outside the allowed layers: {len(outside)}"
            + (": " + ", ".join(layer.name for layer in outside) if outside else ""))
        failed = bool(outside)
    say(f"compared in {time.time() - started:.0f} s with {args.threads} threads")
    say(f"compare-masks {'FAIL' if failed else 'PASS'}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
