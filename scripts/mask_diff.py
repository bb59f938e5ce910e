#!/usr/bin/env python3
"""Masks that differ between a GDS and its start, layer by layer, as a reStructuredText table.

usage: $PYTHON_EXE scripts/mask_diff.py START.gds NEW.gds OUT.inc [--title NAME] [--held LAYERS]

With --held (layer numbers such as 67/20,70/44), it exits 1 when any of those layers differs.
"""

import collections
import hashlib
import os
import sys

import klayout.db as db

NAMES = {
    (22, 21): "cfom add", (22, 22): "cfom drop", (33, 42): "cp1m drop", (33, 43): "cp1m add",
    (64, 5): "nwell label", (64, 16): "nwell pin", (64, 18): "dnwell", (64, 20): "nwell",
    (64, 59): "pwell label", (122, 16): "pwell pin",
    (65, 5): "tap label", (65, 20): "diff", (65, 44): "tap",
    (66, 5): "poly label", (66, 15): "poly short", (66, 20): "poly", (66, 44): "licon1", (66, 83): "poly model",
    (67, 5): "li1 label", (67, 16): "li1 pin", (67, 20): "li1", (67, 44): "mcon",
    (68, 5): "met1 label", (68, 16): "met1 pin", (68, 20): "met1", (68, 44): "via",
    (69, 5): "met2 label", (69, 16): "met2 pin", (69, 20): "met2", (69, 44): "via2",
    (70, 5): "met3 label", (70, 16): "met3 pin", (70, 20): "met3", (70, 44): "via3",
    (71, 5): "met4 label", (71, 16): "met4 pin", (71, 20): "met4", (71, 44): "via4",
    (72, 5): "met5 label", (72, 16): "met5 pin", (72, 20): "met5",
    (78, 44): "hvtp", (81, 2): "areaid core", (81, 4): "areaid standard cell", (81, 23): "areaid diode",
    (83, 44): "text", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (235, 0): "prBoundary drawing", (235, 4): "prBoundary",
}
SHOWN = 3


class Side:
    def __init__(self, path):
        self.label = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
        if not os.path.isfile(path):
            sys.exit(f"{path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            sys.exit(f"{path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def instance_key(self, instance):
        index, placement = instance.to_s().split(" ", 1)
        if not index.startswith("cell_index="):
            sys.exit(f"{self.label}: unexpected instance {instance.to_s()}")
        return f"{self.names[int(index[len('cell_index='):])]} {placement}"

    def cell_hashes(self):
        hashes = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            lines = []
            for (layer, datatype), index in self.layers.items():
                lines.extend(f"{layer}/{datatype} {shape}" for shape in cell.shapes(index).each())
            lines.extend(f"instance {self.instance_key(instance)}" for instance in cell.each_inst())
            hashes[cell.name] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
        return hashes

    def own_layers(self):
        return {key for key, index in self.layers.items() if not self.top.shapes(index).is_empty()}

    def own_region(self, key):
        if key not in self.layers:
            return db.Region()
        return db.Region(self.top.shapes(self.layers[key]))

    def own_texts(self, key):
        if key not in self.layers:
            return []
        shapes = self.top.shapes(self.layers[key]).each(db.Shapes.STexts)
        return sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes)

    def layers_of(self, cell_index):
        cell = self.layout.cell(cell_index)
        return {key for key, index in self.layers.items() if not cell.bbox(index).empty()}

    def flat(self, key, clip):
        if key not in self.layers:
            return db.Region(), []
        index = self.layers[key]
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, clip, False)
        shapes.shape_flags = db.Shapes.SAll ^ db.Shapes.STexts
        region = db.Region(shapes)
        labels = db.RecursiveShapeIterator(self.layout, self.top, index, clip, False)
        labels.shape_flags = db.Shapes.STexts
        texts = db.Texts(labels)
        return region, sorted((text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each())


def layer_label(key):
    return f"{key[0]}/{key[1]}"


def area(region, dbu):
    return f"{region.area() * dbu * dbu:,.3f}"


def compare_texts(first, second):
    if not first and not second:
        return None
    removed, added = collections.Counter(first), collections.Counter(second)
    return sum((removed - added).values()), sum((added - removed).values()), len(first)


def shape_row(key, scope, xor, texts, dbu, has_polygons):
    same = not has_polygons or xor.is_empty()
    result = ""
    if texts:
        removed, added, total = texts
        same = same and not removed and not added
        result = f" (labels {removed:,} removed, {added:,} added)" if removed or added else f" ({total:,} labels)"
    result = ("same" if same else "differs") + result
    if not has_polygons:
        return [layer_label(key), NAMES.get(key, ""), scope, "-", "-", result]
    return [layer_label(key), NAMES.get(key, ""), scope, area(xor, dbu), f"{xor.count():,}", result]


def literal(names):
    shown = ", ".join(f"``{name}``" for name in sorted(names)[:SHOWN])
    return shown + (", ..." if len(names) > SHOWN else "")


def main():
    arguments = sys.argv[1:]
    title = None
    if "--title" in arguments:
        at = arguments.index("--title")
        if at + 1 >= len(arguments):
            sys.exit(__doc__.strip())
        title = arguments[at + 1]
        del arguments[at:at + 2]
    held = []
    if "--held" in arguments:
        at = arguments.index("--held")
        if at + 1 >= len(arguments):
            sys.exit(__doc__.strip())
        held = arguments[at + 1].split(",")
        del arguments[at:at + 2]
    if len(arguments) != 3:
        sys.exit(__doc__.strip())
    start, new = Side(arguments[0]), Side(arguments[1])
    dbu = start.layout.dbu
    if abs(new.layout.dbu - dbu) > 1e-12:
        sys.exit(f"database units differ: {dbu} and {new.layout.dbu}")
    rows = []

    # child cells
    start_hashes, new_hashes = start.cell_hashes(), new.cell_hashes()
    changed = {name for name in start_hashes.keys() & new_hashes.keys() if start_hashes[name] != new_hashes[name]}
    start_only, new_only = start_hashes.keys() - new_hashes.keys(), new_hashes.keys() - start_hashes.keys()
    if changed or start_only or new_only:
        parts = [f"{len(changed)} differ ({literal(changed)})"] if changed else []
        if start_only:
            parts.append(f"{len(start_only)} only in {start.label} ({literal(start_only)})")
        if new_only:
            parts.append(f"{len(new_only)} only in {new.label} ({literal(new_only)})")
        rows.append(["", "child cells", "hierarchy", "-", "-", ", ".join(parts)])
    else:
        rows.append(["", "child cells", "hierarchy", "-", "-", f"same ({len(start_hashes):,} cells)"])

    # a cell differs when it or any cell below it differs
    tainted = changed | start_only | new_only
    for side in (start, new):
        for cell in side.layout.each_cell():
            if any(side.names[index] in tainted for index in cell.called_cells()):
                tainted.add(cell.name)

    # top cell instances
    start_keys = [start.instance_key(instance) for instance in start.top.each_inst()]
    new_keys = [new.instance_key(instance) for instance in new.top.each_inst()]
    start_count, new_count = collections.Counter(start_keys), collections.Counter(new_keys)
    start_extra, new_extra = start_count - new_count, new_count - start_count
    if start_extra or new_extra:
        rows.append(["", "top cell instances", "hierarchy", "-", "-",
                     f"{sum(start_extra.values()):,} only in {start.label}, {sum(new_extra.values()):,} only in {new.label}"])
    else:
        rows.append(["", "top cell instances", "hierarchy", "-", "-", f"same ({len(start_keys):,} instances)"])

    # boxes of the instances that differ, by layer
    boxes = collections.defaultdict(list)
    for side, keys, extra in ((start, start_keys, start_extra), (new, new_keys, new_extra)):
        if not extra and not tainted:
            continue
        layer_cache = {}
        for key, instance in zip(keys, side.top.each_inst()):
            if key not in extra and side.names[instance.cell_index] not in tainted:
                continue
            if instance.cell_index not in layer_cache:
                layer_cache[instance.cell_index] = side.layers_of(instance.cell_index)
            for layer in layer_cache[instance.cell_index]:
                boxes[layer].append(instance.bbox(side.layers[layer]).enlarged(1, 1))

    # own shapes of the top cell
    own = sorted(start.own_layers() | new.own_layers())
    clips = collections.defaultdict(db.Region)
    for key in own:
        start_region, new_region = start.own_region(key), new.own_region(key)
        xor = start_region ^ new_region
        start_texts, new_texts = start.own_texts(key), new.own_texts(key)
        has_polygons = not (start_region.is_empty() and new_region.is_empty())
        rows.append(shape_row(key, "top cell", xor, compare_texts(start_texts, new_texts), dbu, has_polygons))
        clips[key] += xor
        for text, x, y in set(start_texts) ^ set(new_texts):
            clips[key].insert(db.Box(x - 1, y - 1, x + 1, y + 1))

    # flat XOR inside the boxes of what differs only. Outside them both sides hold the same
    # shapes, so this equals the XOR of the whole layer.
    for key, layer_boxes in boxes.items():
        for box in layer_boxes:
            clips[key].insert(box)
    for key in sorted(clips):
        clip = clips[key].merged()
        if clip.is_empty():
            continue
        start_region, start_texts = start.flat(key, clip)
        new_region, new_texts = new.flat(key, clip)
        has_polygons = not (start_region.is_empty() and new_region.is_empty())
        rows.append(shape_row(key, "flat", start_region ^ new_region, compare_texts(start_texts, new_texts), dbu, has_polygons))
    compared = {row[0] for row in rows if row[2] == "flat"}
    if len(compared) < len(start.layers.keys() | new.layers.keys()):
        rows.append(["", "every other layer" if compared else "every layer", "flat", "-", "-",
                     "same, no cell, instance or own shape on it differs"])

    hierarchy = [row for row in rows if row[2] == "hierarchy"]
    shapes = sorted((row for row in rows if row[2] != "hierarchy"),
                    key=lambda row: (tuple(map(int, row[0].split("/"))) if row[0] else (1 << 30,), row[2] == "flat"))
    lines = [f".. generated by scripts/mask_diff.py from {start.label} and {new.label}", "",
             f".. list-table:: {title or f'Masks of {new.label} against {start.label}'}",
             "   :header-rows: 1", ""]
    header = ["Layer", "Mask", "Scope", "XOR (um2)", "XOR polygons", "Result"]
    for row in [header] + hierarchy + shapes:
        lines.append(f"   * - {row[0] or '-'}")
        lines.extend(f"     - {cell or '-'}" for cell in row[1:])
    with open(arguments[2], "w") as out:
        out.write("\n".join(lines) + "\n")

    # held masks: a layer differs if any of its rows does
    changed = sorted({row[0] for row in rows if row[0] in held and "differs" in row[5]})
    for label in changed:
        print(f"mask diff: the held layer {label} ({NAMES.get(tuple(map(int, label.split('/'))), '')}) differs")
    if changed:
        sys.exit(1)
    if held:
        print(f"mask diff: the held layers {', '.join(held)} are the same")


main()
