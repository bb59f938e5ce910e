#!/usr/bin/env python3
"""Derive the SRAM macros' corner derates from the kit's Liberty views, print them and write
their table as reStructuredText.

usage: scripts/sram_derate.py OUTPUT.inc SDC [SDC ...]

The views are read from $PDK_ROOT (default /opt/pdk). A missing file, cell, pin, arc or
table, or a table that does not parse, stops the script with an error.

It also lists every setup and hold constraint of the macros in use and derives the hold margin
on their clock pins: the clocks' hold uncertainty plus the most negative hold constraint, which
takes that constraint as zero. It stops on a negative setup constraint, which the late check
factor would ease, and on an SDC whose clocks' hold uncertainties differ, whose hold
uncertainty on the macros' clock pins is not the derived margin, or which does not give
core_clk's setup uncertainty again from core_clk to core_clk, since sign-off's timer drops the
clock's own from the setup checks at a pin with an uncertainty of its own.

It also stops on a set_clock_uncertainty that it cannot read, and on clocks or pins that are
given a hold uncertainty without a setup uncertainty or the other way round: the kit's rule is
that an uncertainty on a clock or on pins gives both. The setup uncertainty on the macros' clock
pins must be at least every clock's setup uncertainty in that SDC, since a pin's uncertainty
stands for every clock that reaches the pin.
"""

import bisect
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_DIR = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib"
CELL_DIR = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib"

CHARACTERIZED = "sram_1rw1r_32_256_8_sky130"
CHARACTERIZED_BASE = "TT_1p8V_25C"
USED = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
# every input pin with a check, and the clock pin that it is checked against
CHECKED_PINS = [("csb0", "clk0"), ("web0", "clk0"), ("addr0", "clk0"), ("din0", "clk0"), ("wmask0", "clk0"),
                ("csb1", "clk1"), ("addr1", "clk1")]
CLOCK_HOLD_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks\s+(\S+)\]\s*$")
PIN_HOLD_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-hold\s+(\S+)\s+\$sram_clock_pins\s*$")
PIN_SETUP_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-setup\s+(\S+)\s+\$sram_clock_pins\s*$")
CLOCK_SETUP_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks\s+(\S+)\]\s*$")
ANY_UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\b")
INTER_CLOCK_SETUP_UNCERTAINTY = re.compile(
    r"^set_clock_uncertainty\s+-setup\s+(\S+)\s+-from\s+\[get_clocks\s+core_clk\]\s+-to\s+\[get_clocks\s+core_clk\]\s*$")

# view, what it varies, use
MACRO_VIEWS = [
    ("SS_1p8V_25C", "process", "slow"),
    ("TT_1p7V_25C", "voltage", "slow"),
    ("FF_1p8V_25C", "process", "fast"),
    ("TT_1p9V_25C", "voltage", "fast"),
    ("TT_1p8V_0C", "temperature", "not used"),
    ("TT_1p8V_100C", "temperature", "not used"),
]

# cell, output pin, related pin, timing type or None
CELL_ARCS = [
    ("sky130_fd_sc_hd__dfrtp_1", "Q", "CLK", "rising_edge"),
    ("sky130_fd_sc_hd__buf_2", "X", "A", None),
]
CELL_BASE = "tt_025C_1v80"
CELL_CORNERS = [("ss_100C_1v60", "all three", "slow"), ("ff_n40C_1v95", "all three", "fast"),
                ("tt_100C_1v80", "temperature", "reference")]

# the standard cells are read at the third slew and load points of their tt tables, and the
# macros at the middle point of theirs
CELL_POINT = 2
MACRO_POINT = 1

NAME = re.compile(r"\s*([A-Za-z_][\w.]*)\s*")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def attribute(self, key, where):
        if key not in self.attributes:
            fail(f"{where}: {self.kind} {self.name} has no {key}")
        return self.attributes[key][0]

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def fail(message):
    sys.exit(f"sram_derate: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\\[ \t]*\r?\n", " ", text)


def closing(text, at, path):
    depth, quoted = 0, False
    for position in range(at, len(text)):
        character = text[position]
        if quoted:
            quoted = character != '"'
        elif character == '"':
            quoted = True
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
    fail(f"{path}: unbalanced parentheses from offset {at}")


def parse_body(text, at, group, path):
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            fail(f"{path}: {group.kind} {group.name} is not closed")
        if text[at] == "}":
            return at + 1
        match = NAME.match(text, at)
        if not match:
            fail(f"{path}: unparsed text at offset {at}: {text[at:at + 40]!r}")
        key, at = match.group(1), match.end()
        if text.startswith(":", at):
            end = text.find(";", at)
            if end < 0:
                fail(f"{path}: attribute {key} has no ';'")
            group.attributes.setdefault(key, []).append(text[at + 1:end].strip().strip('"'))
            at = end + 1
        elif text.startswith("(", at):
            end = closing(text, at, path)
            arguments = text[at + 1:end].strip()
            at = end + 1
            while at < len(text) and text[at].isspace():
                at += 1
            if text.startswith("{", at):
                child = Group(key, arguments.strip('"'))
                at = parse_body(text, at + 1, child, path)
                group.groups.append(child)
            else:
                group.attributes.setdefault(key, []).append(arguments)
                if text.startswith(";", at):
                    at += 1
        else:
            fail(f"{path}: unparsed text after {key}: {text[at:at + 40]!r}")


def read_group(text, kind, name, path):
    match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (kind, re.escape(name)), text)
    if not match:
        fail(f"{path}: no {kind} {name}")
    group = Group(kind, name)
    parse_body(text, match.end(), group, path)
    return group


def numbers(text, where):
    values = NUMBER.findall(text.replace('"', " ").replace(",", " "))
    if not values:
        fail(f"{where}: no numbers in {text[:40]!r}")
    return [float(value) for value in values]


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.templates = {}

    def cell(self, name):
        return read_group(self.text, "cell", name, self.path)

    def axes(self, table, where):
        if "index_1" not in table.attributes:
            if table.name not in self.templates:
                self.templates[table.name] = read_group(self.text, "lu_table_template", table.name, self.path)
            table = self.templates[table.name]
        return [numbers(table.attribute(key, where), where) for key in ("index_1", "index_2")]


def table(library, cell, pin, related, kinds, timing_type=None):
    """{kind: (index_1, index_2, values)} of one arc, with every kind present."""
    where = f"{library.path}: {cell.name} {related}->{pin}"
    pins = cell.children("pin", pin)
    for bus in cell.children("bus", pin):
        pins += bus.children("pin")
    if not pins:
        fail(f"{library.path}: {cell.name} has no pin {pin}")
    for group in pins:
        for timing in group.children("timing"):
            if timing.attributes.get("related_pin", [""])[0] != related:
                continue
            if timing_type and timing.attributes.get("timing_type", [""])[0] != timing_type:
                continue
            found = {}
            for kind in kinds:
                tables = timing.children(kind)
                if len(tables) != 1:
                    fail(f"{where}: {len(tables)} {kind} tables")
                index_1, index_2 = library.axes(tables[0], where)
                values = numbers(tables[0].attribute("values", where), where)
                if len(values) != len(index_1) * len(index_2):
                    fail(f"{where}: {kind} has {len(values)} values for a {len(index_1)} x {len(index_2)} table")
                found[kind] = (index_1, index_2, values)
            return found
    fail(f"{where}: no {timing_type or 'timing'} arc")


def interpolate(axes_and_values, slew, load):
    index_1, index_2, values = axes_and_values

    def segment(index, value):
        if len(index) == 1:
            return 0, 0.0
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return at, (value - index[at]) / (index[at + 1] - index[at])

    row, across = segment(index_1, slew)
    column, down = segment(index_2, load)
    width = len(index_2)
    next_column = min(column + 1, width - 1)
    next_row = min(row + 1, len(index_1) - 1)
    corner = lambda i, j: values[i * width + j]
    return (corner(row, column) * (1 - across) * (1 - down) + corner(next_row, column) * across * (1 - down)
            + corner(row, next_column) * (1 - across) * down + corner(next_row, next_column) * across * down)


def pick(ratios, use):
    return min(ratios) if use == "fast" else max(ratios)


def macro_figures(library, point):
    """{check: [values]} at the point, for clock to dout and the setup and hold constraints."""
    cell = library.cell(CHARACTERIZED)
    figures = {"dout": [], "setup": [], "hold": []}
    for port in ("0", "1"):
        for values in table(library, cell, f"dout{port}", f"clk{port}", ("cell_rise", "cell_fall")).values():
            figures["dout"].append(interpolate(values, *point))
        for pin in (f"csb{port}", f"addr{port}"):
            for check in ("setup", "hold"):
                arcs = table(library, cell, pin, f"clk{port}", ("rise_constraint", "fall_constraint"), f"{check}_rising")
                figures[check] += [interpolate(values, *point) for values in arcs.values()]
    return figures


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output, sdcs = sys.argv[1], sys.argv[2:]
    rows = []

    # characterized macro against its own typical view
    base = Library(f"{MACRO_DIR}/{CHARACTERIZED}_{CHARACTERIZED_BASE}.lib")
    base_cell = base.cell(CHARACTERIZED)
    index_1, index_2, _ = table(base, base_cell, "dout1", "clk1", ("cell_rise",))["cell_rise"]
    macro_point = (index_1[MACRO_POINT], index_2[MACRO_POINT])
    typical = macro_figures(base, macro_point)
    ratios = {}
    for view, varies, use in MACRO_VIEWS:
        figures = macro_figures(Library(f"{MACRO_DIR}/{CHARACTERIZED}_{view}.lib"), macro_point)
        ratios[view] = {check: pick([value / reference for value, reference in zip(figures[check], typical[check])],
                                    use) for check in figures}
        rows.append((CHARACTERIZED, view, varies, use, ratios[view]))

    # process and voltage together, each 0.1 V taken as the same factor again
    for name, process, voltage, steps, use in (("SS at 1.60 V", "SS_1p8V_25C", "TT_1p7V_25C", 2.0, "slow"),
                                               ("FF at 1.95 V", "FF_1p8V_25C", "TT_1p9V_25C", 1.5, "fast")):
        combined = {check: ratios[process][check] * ratios[voltage][check] ** steps for check in ratios[process]}
        rows.append((CHARACTERIZED, name, "process and voltage", use, combined))

    # standard cells, which bring the temperature
    cells = {corner: Library(f"{CELL_DIR}/sky130_fd_sc_hd__{corner}.lib") for corner in [CELL_BASE] + [c for c, _, _ in CELL_CORNERS]}
    points = {}
    for name, pin, related, timing_type in CELL_ARCS:
        kinds = ("cell_rise", "cell_fall")
        reference = table(cells[CELL_BASE], cells[CELL_BASE].cell(name), pin, related, kinds, timing_type)
        index_1, index_2, _ = reference["cell_rise"]
        point = (index_1[CELL_POINT], index_2[CELL_POINT])
        points[name] = point
        for corner, varies, use in CELL_CORNERS:
            arcs = table(cells[corner], cells[corner].cell(name), pin, related, kinds, timing_type)
            ratio = pick([interpolate(arcs[kind], *point) / interpolate(reference[kind], *point) for kind in kinds], use)
            rows.append((f"{name.split('__')[1]} {related} to {pin}", corner, varies, use, {"dout": ratio}))

    late_ratio = max(row[4]["dout"] for row in rows if row[3] == "slow")
    early_ratio = min(row[4]["dout"] for row in rows if row[3] == "fast")
    late = math.ceil(round(late_ratio * 100, 6)) / 100
    early = math.floor(round(early_ratio * 100, 6)) / 100

    # Every setup and hold constraint of the macros in use. A setup constraint is scaled by the
    # late check factor, which makes the check stricter only while the constraint is positive.
    # The hold side has no check factor: the most negative hold constraint is taken as zero by a
    # margin on the macros' clock pins, on top of the clocks' own hold uncertainty.
    constraints = []
    for master in USED:
        library = Library(f"{MACRO_DIR}/{master}_{CHARACTERIZED_BASE}.lib")
        cell = library.cell(master)
        for pin, clock in CHECKED_PINS:
            found = {}
            for check in ("setup", "hold"):
                arcs = table(library, cell, pin, clock, ("rise_constraint", "fall_constraint"), f"{check}_rising")
                values = [value for _, _, each in arcs.values() for value in each]
                found[check] = (min(values), max(values))
            constraints.append((master, pin, clock, found))
            print(f"{master} {pin} against {clock}: setup {found['setup'][0]:g} to {found['setup'][1]:g} ns, "
                  f"hold {found['hold'][0]:g} to {found['hold'][1]:g} ns")
    setup_least = min(found["setup"][0] for _, _, _, found in constraints)
    if setup_least < 0:
        fail(f"a setup constraint of {setup_least:g} ns, which the late check factor eases: it needs a setup margin")
    hold_least = min(found["hold"][0] for _, _, _, found in constraints)
    hold_most = max(found["hold"][1] for _, _, _, found in constraints)
    extra = max(0.0, -hold_least)

    clock_hold = None
    for sdc in sdcs:
        if not os.path.isfile(sdc):
            fail(f"no file {sdc}")
        clocks, pins, clock_setup, inter_setup = {}, [], [], []
        clocks_setup, pins_setup = {}, []
        for number, line in enumerate(open(sdc), 1):
            if match := CLOCK_HOLD_UNCERTAINTY.match(line):
                clocks[match.group(2)] = float(match.group(1))
            elif match := PIN_HOLD_UNCERTAINTY.match(line):
                pins.append(float(match.group(1)))
            elif match := PIN_SETUP_UNCERTAINTY.match(line):
                pins_setup.append(float(match.group(1)))
            elif match := INTER_CLOCK_SETUP_UNCERTAINTY.match(line):
                inter_setup.append(float(match.group(1)))
            elif match := CLOCK_SETUP_UNCERTAINTY.match(line):
                clocks_setup[match.group(2)] = float(match.group(1))
                if match.group(2) == "core_clk":
                    clock_setup.append(float(match.group(1)))
            elif ANY_UNCERTAINTY.match(line):
                fail(f"{sdc}:{number}: a set_clock_uncertainty of a form this check does not read: {line.strip()}")
        # the kit's rule: an uncertainty on a clock or on pins gives both -setup and -hold
        for name in sorted(set(clocks) ^ set(clocks_setup)):
            given = "-hold" if name in clocks else "-setup"
            fail(f"{sdc}: clock {name} has a set_clock_uncertainty with {given} alone: give both -setup and -hold")
        if bool(pins) != bool(pins_setup):
            given = "-hold" if pins else "-setup"
            fail(f"{sdc}: the macros' clock pins have a set_clock_uncertainty with {given} alone: "
                 "give both -setup and -hold")
        if len(pins_setup) > 1:
            fail(f"{sdc}: setup uncertainty on the macros' clock pins given {len(pins_setup)} times")
        if pins_setup and clocks_setup and pins_setup[0] < max(clocks_setup.values()):
            fail(f"{sdc}: setup uncertainty on the macros' clock pins {pins_setup[0]:g}, below the "
                 f"{max(clocks_setup.values()):g} of a clock that the pins stand for")
        if len(clock_setup) != 1:
            fail(f"{sdc}: core_clk's setup uncertainty is {clock_setup or 'not set'}, not one value")
        if inter_setup != clock_setup:
            fail(f"{sdc}: setup uncertainty from core_clk to core_clk {inter_setup or 'not set'}, expected "
                 f"core_clk's {clock_setup[0]:g}")
        if not clocks or len(set(clocks.values())) != 1:
            fail(f"{sdc}: the clocks' hold uncertainties are {clocks or 'not set'}, not one value")
        if clock_hold is not None and clocks and set(clocks.values()) != {clock_hold}:
            fail(f"{sdc}: a clock hold uncertainty of {set(clocks.values())}, where another SDC gives {clock_hold:g}")
        clock_hold = next(iter(clocks.values()))
        margin = round(clock_hold + extra, 3)
        if pins != [margin]:
            fail(f"{sdc}: hold uncertainty on the macros' clock pins {pins or 'not set'}, expected {margin:g} "
                 f"({clock_hold:g} + {extra:g})")
    margin = round(clock_hold + extra, 3)
    # the 0.63 check factor made a constraint c into early * c; the margin makes it c + extra
    stricter_by_factor = hold_least * (early - 1)
    if extra < stricter_by_factor - 1e-9:
        fail(f"the margin adds {extra:g} ns, less than the {stricter_by_factor:g} ns of the early factor")
    print(f"setup constraints {setup_least:g} ns and over: all positive, so the late check factor makes each check stricter")
    print(f"hold constraints {hold_least:g} to {hold_most:g} ns; taken as zero, {extra:g} ns stricter, against "
          f"{stricter_by_factor:g} ns at the early factor {early:.2f}")
    print(f"hold margin on the macros' clock pins: {clock_hold:g} + {extra:g} = {margin:g} ns, in {', '.join(sdcs)}")

    print(f"macro tables at slew {macro_point[0]:g} ns, load {macro_point[1]:g} pF (middle point)")
    for name, point in points.items():
        print(f"{name} at slew {point[0]:g} ns, load {point[1]:g} pF (third point of the tt table)")
    print(f"{'cell':28} {'view':14} {'use':10} {'delay':>7} {'setup':>7} {'hold':>7}")
    for cell, view, varies, use, figures in rows:
        print(f"{cell:28} {view:14} {use:10} " + " ".join(f"{figures[check]:7.3f}" if check in figures else f"{'':7}"
                                                           for check in ("dout", "setup", "hold")))
    print(f"late derate {late:.2f} (largest slow ratio {late_ratio:.4f})")
    print(f"early derate {early:.2f} (smallest fast ratio {early_ratio:.4f})")

    lines = [".. generated by scripts/sram_derate.py from the kit's Liberty views", "",
             ".. list-table:: Corner ratios against the typical view", "   :header-rows: 1", "",
             "   * - Cell", "     - View", "     - Varies", "     - Use", "     - Delay", "     - Setup", "     - Hold"]
    for cell, view, varies, use, figures in rows:
        lines += [f"   * - {cell}", f"     - {view}", f"     - {varies}", f"     - {use}"]
        lines += [f"     - {figures[check]:.3f}" if check in figures else "     -" for check in ("dout", "setup", "hold")]
    lines += ["   * - derate, late", "     -", "     - largest slow ratio, rounded up", "     -", f"     - {late:.2f}",
              "     -", "     -",
              "   * - derate, early", "     -", "     - smallest fast ratio, rounded down", "     -", f"     - {early:.2f}",
              "     -", "     -"]
    lines += ["", ".. list-table:: Setup and hold constraints of the macros in use, typical view", "   :header-rows: 1", "",
              "   * - Macro", "     - Pin", "     - Against", "     - Setup (ns)", "     - Hold (ns)"]
    span = lambda low, high: f"{low:g}" if low == high else f"{low:g} to {high:g}"
    for master, pin, clock, found in constraints:
        lines += [f"   * - {master}", f"     - {pin}", f"     - {clock}", f"     - {span(*found['setup'])}",
                  f"     - {span(*found['hold'])}"]
    lines += ["", ".. list-table:: Hold margin on the macros' clock pins", "   :header-rows: 1", "",
              "   * - Term", "     - ns",
              "   * - clocks' hold uncertainty", f"     - {clock_hold:g}",
              "   * - most negative hold constraint, taken as zero", f"     - {extra:g}",
              "   * - margin on the macros' clock pins", f"     - {margin:g}",
              f"   * - for comparison: the early factor {early:.2f} on the checks, stricter by", f"     - {stricter_by_factor:.4f}"]
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
