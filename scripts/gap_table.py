#!/usr/bin/env python3
"""Write the routing in the gaps of the west SRAM column as a reStructuredText table.

usage: scripts/gap_table.py FINAL.def MACRO.lef OUTPUT.inc
"""

import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
COLUMN = ["u_sb0", "u_sb1", "u_sb2", "u_sb3"]
LAYERS = ["met1", "met2", "met3", "met4"]
ROUTES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
FLAGS = {"NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"}
INTEGER = re.compile(r"-?\d+")
NAME = re.compile(r"[A-Za-z_][\w.\-\[\]]*")
STARTS = {"-", "+", "(", ";", "NEW", "RECT", "VIRTUAL", "MASK"}
NORTH_SOUTH = {"north": "south", "south": "north"}
EAST_WEST = {"east": "west", "west": "east"}
ORIENTS = {"N": {}, "FS": NORTH_SOUTH, "FN": EAST_WEST, "S": {**NORTH_SOUTH, **EAST_WEST}}


def read_pins(path):
    size = None
    edges = {}
    inside = False
    pin = None
    with open(path) as lef:
        for words in (line.split() for line in lef):
            if not words:
                continue
            if words[:2] == ["MACRO", MACRO]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, use, boxes = words[1], "SIGNAL", []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT":
                boxes.append([float(word) for word in words[-5:-1]])
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND") and boxes:
                    x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                    y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
                    nearest = sorted(distances.values())
                    if nearest[0] < nearest[1]:
                        edges[pin] = min(distances, key=distances.get)
                pin = None
            elif words[:2] == ["END", MACRO]:
                break
    if not size or not edges:
        sys.exit(f"{path}: no size or signal pins for {MACRO}")
    return size, edges


class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.gaps = {}


def read_def(path, size):
    scale = die = gaps = east = None
    macros = {}
    nets = []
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
            elif words[:1] == ["COMPONENTS"]:
                read_components(path, lines, macros)
            elif words[:1] == ["NETS"]:
                if not (scale and die and len(macros) == len(COLUMN)):
                    sys.exit(f"{path}:{number}: units, die area and the {MACRO} column must come before NETS")
                gaps, east = column_gaps(path, scale, die, size, macros)
                read_nets(path, lines, int(words[1]), gaps, die[0], east, nets)
            elif words[:2] == ["END", "DESIGN"]:
                finished = True
    if not finished:
        sys.exit(f"{path}: no END DESIGN, the file is truncated")
    if gaps is None:
        sys.exit(f"{path}: no NETS section")
    return scale, die, macros, gaps, east, nets


def read_components(path, lines, macros):
    statement = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if not statement or statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 4:
            sys.exit(f"{path}:{number}: cannot parse COMPONENTS line: {line.strip()}")
        name, master = statement[1], statement[2]
        prefix = next((prefix for prefix in COLUMN if name.startswith(prefix)), None)
        if master == MACRO and prefix:
            if prefix in macros:
                sys.exit(f"{path}:{number}: second {MACRO} named {prefix}*: {name}")
            place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
            if place is None:
                sys.exit(f"{path}:{number}: {name} is not placed")
            x, y, orient = int(statement[place + 2]), int(statement[place + 3]), statement[place + 5]
            if orient not in ORIENTS:
                sys.exit(f"{path}:{number}: {name} has orientation {orient}, only N, S, FN and FS are handled")
            macros[prefix] = name, x, y, orient
        statement = []
    else:
        sys.exit(f"{path}: no END COMPONENTS, the file is truncated")
    missing = [prefix for prefix in COLUMN if prefix not in macros]
    if missing:
        sys.exit(f"{path}: no {MACRO} named " + ", ".join(prefix + "*" for prefix in missing))


def column_gaps(path, scale, die, size, macros):
    width, height = round(size[0] * scale), round(size[1] * scale)
    spans = {macros[prefix][1] for prefix in COLUMN}
    if len(spans) != 1:
        sys.exit(f"{path}: the {MACRO} column is not aligned in x")
    east = spans.pop() + width
    edges = [die[1]]
    for prefix in COLUMN:
        edges += [macros[prefix][2], macros[prefix][2] + height]
    edges.append(die[3])
    gaps = list(zip(edges[0::2], edges[1::2]))
    if any(bottom > top for bottom, top in gaps):
        sys.exit(f"{path}: the {MACRO} column overlaps or is out of order")
    return gaps, east


def read_nets(path, lines, declared, gaps, west, east, nets):
    net = None
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            if net:
                sys.exit(f"{path}:{number}: net {net.name} has no closing ;")
            if len(nets) != declared:
                sys.exit(f"{path}:{number}: {len(nets)} nets read, {declared} declared")
            return
        try:
            check(not words or words[0] in STARTS)
            index = 0
            while index < len(words):
                word = words[index]
                if word == "-":
                    check(net is None)
                    net = Net(words[index + 1])
                    route = False
                    index += 2
                    continue
                check(net is not None)
                if word == ";":
                    nets.append(net)
                    net = None
                    index += 1
                elif word == "+" and words[index + 1] in ROUTES:
                    layer, last, via, route = words[index + 2], None, False, True
                    check(NAME.fullmatch(layer))
                    index += 3
                elif word == "+" and words[index + 1] == "USE":
                    net.use = words[index + 2]
                    index += 3
                elif word == "+" and words[index + 1] in FLAGS:
                    index += 3
                elif word == "(" and not route:
                    check(words[index + 3] == ")")
                    net.pins.append((words[index + 1], words[index + 2]))
                    index += 4
                elif not route:
                    check(False)
                elif word == "NEW":
                    layer, last, via = words[index + 1], None, False
                    check(NAME.fullmatch(layer))
                    index += 2
                elif word == "TAPER":
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "RECT":
                    check(words[index + 1] == "(" and words[index + 6] == ")")
                    check(all(INTEGER.fullmatch(value) for value in words[index + 2:index + 6]))
                    index += 7
                elif word == "VIRTUAL":
                    last, index = point(words, index + 1, last)
                elif word == "(":
                    check(not via)
                    start, (last, index) = last, point(words, index, last)
                    if start:
                        segment(net, layer, start, last, gaps, west, east)
                elif NAME.fullmatch(word):
                    check(last and not via)
                    via = True
                    index += 1
                else:
                    check(False)
        except (IndexError, ValueError):
            sys.exit(f"{path}:{number}: cannot parse NETS line: {line.strip()}")
    sys.exit(f"{path}: no END NETS, the file is truncated")


def check(condition):
    if not condition:
        raise ValueError


def point(words, index, last):
    close = index + 3 if words[index + 3] == ")" else index + 4
    check(words[index] == "(" and words[close] == ")")
    check(close == index + 3 or INTEGER.fullmatch(words[index + 3]))
    x, y = words[index + 1], words[index + 2]
    check(last or "*" not in (x, y))
    return (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)), close + 1


def segment(net, layer, start, end, gaps, west, east):
    (x1, y1), (x2, y2) = start, end
    check(x1 == x2 or y1 == y2)
    low_x, high_x = sorted((x1, x2))
    low_y, high_y = sorted((y1, y2))
    if low_x > east:
        return
    for gap, (bottom, top) in enumerate(gaps):
        across = min(high_x, east) - max(low_x, west)
        along = min(high_y, top) - max(low_y, bottom)
        if across < 0 or along < 0 or across + along == 0:
            continue
        lengths, exits = net.gaps.setdefault(gap, ({}, set()))
        lengths[layer] = lengths.get(layer, 0) + across + along
        # wires can stop on the east edge line at a via, so a net leaves east
        # when one wire reaches the line from the west and one goes on from it
        if y1 == y2 and low_x < east <= high_x:
            exits.add("west")
        if y1 == y2 and low_x <= east < high_x:
            exits.add("east")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, lef, output = sys.argv[1:]
    try:
        size, edges = read_pins(lef)
        scale, die, macros, gaps, east, nets = read_def(path, size)
    except OSError as error:
        sys.exit(f"{sys.argv[0]}: {error}")

    # gap totals
    connected = set()
    rows = [dict(nets=0, exits=0, pins=0, connected=0, **{layer: 0 for layer in LAYERS}) for gap in gaps]
    for net in nets:
        if net.use in ("POWER", "GROUND"):
            continue
        if len(net.pins) > 1:
            connected.update(net.pins)
        for gap, (lengths, exits) in net.gaps.items():
            rows[gap]["nets"] += 1
            rows[gap]["exits"] += exits == {"west", "east"}
            for layer in LAYERS:
                rows[gap][layer] += lengths.get(layer, 0)

    # facing pins, and those on a net that reaches another pin
    for gap, row in enumerate(rows):
        faces = [(COLUMN[gap - 1], "north")] if gap > 0 else []
        faces += [(COLUMN[gap], "south")] if gap < len(COLUMN) else []
        for prefix, edge in faces:
            name, _, _, orient = macros[prefix]
            pins = [pin for pin, side in edges.items() if ORIENTS[orient].get(side, side) == edge]
            row["pins"] += len(pins)
            row["connected"] += sum((name, pin) in connected for pin in pins)

    # table
    names = ["die edge"] + COLUMN + ["die edge"]
    lines = [
        f".. generated by scripts/gap_table.py from {path}",
        "",
        f".. list-table:: Gaps of the SRAM column (x {die[0] / scale:.2f} to {east / scale:.2f} um)",
        "   :header-rows: 1",
        "",
        "   * - Gap",
        "     - y (um)",
        "     - Width (um)",
        "     - Nets",
        "     - Nets leaving east",
    ]
    lines += [f"     - {layer} (um)" for layer in LAYERS]
    lines += ["     - Facing pins", "     - Pins in use"]
    for gap, ((bottom, top), row) in enumerate(zip(gaps, rows)):
        lines.append(f"   * - {names[gap]} to {names[gap + 1]}")
        lines.append(f"     - {bottom / scale:.2f} to {top / scale:.2f}")
        lines.append(f"     - {(top - bottom) / scale:.2f}")
        lines.append(f"     - {row['nets']}")
        lines.append(f"     - {row['exits']}")
        lines += [f"     - {row[layer] / scale:,.1f}" for layer in LAYERS]
        lines.append(f"     - {row['pins']}")
        lines.append(f"     - {row['connected']}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(nets)} nets read from {path}, {len(gaps)} gaps written to {output}")


if __name__ == "__main__":
    main()
