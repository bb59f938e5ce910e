#!/usr/bin/env python3
"""Write the area figures of routed levels as a reStructuredText table.

usage: scripts/layout_figures.py --lef CELLS.lef [--lef MACRO.lef ...] --title TITLE
       LEVEL=FINAL.def [LEVEL=FINAL.def ...] > OUTPUT.inc

For each level, from its routed DEF: the die and core areas (the core is the rectangle that
the rows span), the area of the cells by kind, and the utilization of the core by every cell
and macro with filler left out, and by the macros and logic alone. Any statement of the
COMPONENTS section that the script does not understand, or a master that no LEF gives, stops
it. Wire length by layer is the sign-off command's figure and is not counted here.
"""

import argparse
import re
import sys

INTEGER = re.compile(r"-?\d+")
KINDS = [
    ("fill", re.compile(r"sky130_fd_sc_hd__fill_\d+$")),
    ("tap", re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd_\d+$")),
    ("decap", re.compile(r"sky130_fd_sc_hd__decap_\d+$")),
    ("tie", re.compile(r"sky130_fd_sc_hd__conb_\d+$")),
]


class Fault(Exception):
    pass


def read_lef(path, sizes, classes):
    macro = None
    with open(path) as lef:
        for words in (line.split() for line in lef):
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]), float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None


def kind_of(master, classes):
    if classes.get(master) == "BLOCK":
        return "macro"
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def statements(lines, end):
    """Yield (number, words) for each ;-ended statement up to END <end>."""
    statement, first = [], None
    for number, line in lines:
        words = line.split()
        if not statement and words[:2] == ["END", end]:
            return
        if not words:
            continue
        if not statement:
            first = number
        statement += words
        if statement[-1] == ";":
            yield first, statement
            statement = []
    raise Fault(f"no END {end}, the file is truncated")


def read_def(path, sizes, classes):
    scale = die = None
    rows = []
    area = {}
    finished = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(word) for word in words if INTEGER.fullmatch(word)]
                die = min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])
            elif words[:1] == ["ROW"]:
                rows.append(row_box(path, number, words, sizes))
            elif words[:1] == ["COMPONENTS"]:
                for first, statement in statements(lines, "COMPONENTS"):
                    if statement[0] != "-" or len(statement) < 4:
                        raise Fault(f"{path}:{first}: cannot parse COMPONENTS statement")
                    master = statement[2]
                    if master not in sizes:
                        raise Fault(f"{path}:{first}: master {master} is in no LEF given")
                    kind = kind_of(master, classes)
                    width, height = sizes[master]
                    area[kind] = area.get(kind, 0.0) + width * height
            elif words[:2] == ["END", "DESIGN"]:
                finished = True
    if not finished:
        raise Fault(f"{path}: no END DESIGN, the file is truncated")
    if not (scale and die and rows and area):
        raise Fault(f"{path}: units, die area, rows or components missing")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    return scale, die, core, area


def row_box(path, number, words, sizes):
    # ROW name site x y orient DO n BY m STEP sx sy ;
    try:
        site, x, y = words[2], int(words[3]), int(words[4])
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise Fault(f"{path}:{number}: cannot parse ROW line")
    if lines != 1:
        raise Fault(f"{path}:{number}: a ROW of {lines} lines is not handled")
    if site not in SITE_HEIGHT:
        raise Fault(f"{path}:{number}: site {site} has no known height")
    return x, y, x + columns * step_x, y + SITE_HEIGHT[site]


# the site of the cell library, in database units of 1000 per um (checked against UNITS below)
SITE_HEIGHT = {"unithd": 2720}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()
    sizes, classes = {}, {}
    for path in options.lef:
        read_lef(path, sizes, classes)
    figures = []
    try:
        for level in options.levels:
            name, _, path = level.partition("=")
            if not path:
                raise Fault(f"'{level}' is not LEVEL=FINAL.def")
            scale, die, core, area = read_def(path, sizes, classes)
            if scale != 1000:
                raise Fault(f"{path}: {scale} units per um, the site heights are for 1000")
            figures.append((name, scale, die, core, area))
    except (Fault, OSError) as fault:
        sys.exit(f"layout_figures: {fault}")

    def um2(box, scale):
        return (box[2] - box[0]) * (box[3] - box[1]) / scale ** 2

    rows = []
    rows.append(["Die, um (mm2)"] + [
        f"{(d[2] - d[0]) / s:,.2f} x {(d[3] - d[1]) / s:,.2f} ({um2(d, s) / 1e6:.3f})"
        for _, s, d, _, _ in figures])
    rows.append(["Core rectangle, mm2"] + [f"{um2(c, s) / 1e6:.4f}" for _, s, _, c, _ in figures])
    for kind in ["macro", "logic", "tie", "tap", "decap", "fill"]:
        rows.append([{"macro": "Area of macros, um2", "tie": "Area of tie cells (conb_1), um2"}.get(kind, f"Area of {kind} cells, um2")]
                    + [f"{a.get(kind, 0.0):,.0f}" for _, _, _, _, a in figures])
    rows.append(["Utilization of the core, routed, filler left out"] + [
        f"{100 * sum(v for k, v in a.items() if k != 'fill') / um2(c, s):.2f}%"
        for _, s, _, c, a in figures])
    rows.append(["Utilization of the core, routed, macros, logic and tie cells only"] + [
        f"{100 * (a.get('macro', 0.0) + a.get('logic', 0.0) + a.get('tie', 0.0)) / um2(c, s):.2f}%"
        for _, s, _, c, a in figures])
    print(".. Generated by scripts/layout_figures.py (make layout-figures) from the routed DEF of each level; do not edit.")
    print()
    print(f".. list-table:: {options.title}")
    print("   :header-rows: 1")
    print()
    for row in [["Figure"] + [f"``{name}``" for name, *_ in figures]] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
