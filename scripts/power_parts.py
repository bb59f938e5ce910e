#!/usr/bin/env python3
"""Power by part and each macro port's clocked cycles over the workload, from sign-off runs'
power items, as reStructuredText tables for the run records and the release notes.

usage: scripts/power_parts.py [--fixed-mw 6] LABEL=SIGNOFF_DIR [LABEL=SIGNOFF_DIR ...] > OUT.inc

SIGNOFF_DIR is one level's output folder of the sign-off command: its report.json gives the
figures, power/instances.tsv the macros, and activity/activity.tcl the toggle density and duty of
each macro clock pin over the workload. The parts are the macros' own share (macro_power_mw less
the fixed figure that sign-off adds to each macro), the fixed figure, the clock tree
(clock_power_mw), the registers (sequential_power_mw) and the logic (combinational_power_mw); they
must add up to power_mw within 0.01 mW. A port's clocked cycles are the rising edges at its macro
clock pin, half its transitions over the workload, and its accessed cycles those with its chip
select low, by the select's duty over the workload's cycles at the core_clk port. The activity
file prints six significant digits, so above 1e8 transitions a second a port's figure is good to
about one cycle (record F7). A missing file, figure or pin stops the script.
"""

import json
import re
import sys

PORTS = ("clk0", "clk1")
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power parts: {message}")


def read_level(directory, fixed_mw):
    try:
        figures = json.load(open(f"{directory}/report.json"))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{directory}/report.json: {error}")
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "workload_ns", "workload_energy_nj")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{directory}: no figure {name}")
    macros = []
    try:
        with open(f"{directory}/power/instances.tsv") as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 6 and fields[1].startswith("sky130_sram_"):
                    macros.append(fields[0])
    except OSError as error:
        fail(str(error))
    if not macros:
        fail(f"{directory}: no macro in power/instances.tsv")
    wanted = {f"{macro}.{port}": None for macro in macros for port in PORTS}
    selects = {f"{macro}.csb{port[-1]}": None for macro in macros for port in PORTS}
    clock = {"core_clk": None}
    try:
        with open(f"{directory}/activity/activity.tcl") as activity:
            for line in activity:
                match = ACTIVITY.match(line.strip())
                if match and match.group(1) in wanted:
                    wanted[match.group(1)] = float(match.group(2))
                elif match and match.group(1) in selects:
                    selects[match.group(1)] = float(match.group(3))
                elif match and match.group(1) in clock:
                    clock[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(str(error))
    missing = [pin for pin, value in list(wanted.items()) + list(selects.items()) + list(clock.items())
               if value is None]
    if missing:
        fail(f"{directory}: no activity for {', '.join(missing)}")
    seconds = figures["workload_ns"] * 1e-9
    cycles = {pin: density * seconds / 2 for pin, density in wanted.items()}
    # a port is accessed in the cycles in which its chip select is low; the workload's cycles are
    # the rising edges at the core_clk port
    workload_cycles = clock["core_clk"] * seconds / 2
    accessed = {pin: (1 - selects[pin.replace(".clk", ".csb")]) * workload_cycles for pin in wanted}
    fixed = fixed_mw * len(macros)
    parts = {
        "macros, own share": figures["macro_power_mw"] - fixed,
        f"macros, fixed {fixed_mw:g} mW each": fixed,
        "clock tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"],
    }
    total = sum(parts.values())
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"{directory}: the parts add up to {total:.3f} mW, not power_mw {figures['power_mw']:.3f}")
    return {"figures": figures, "parts": parts, "cycles": cycles, "accessed": accessed}


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            print(f"   {'* -' if column == 0 else '  -'} {cell}")
    print()


def main():
    arguments = sys.argv[1:]
    fixed_mw = 6.0
    if arguments[:1] == ["--fixed-mw"]:
        try:
            fixed_mw = float(arguments[1])
        except (IndexError, ValueError):
            fail("--fixed-mw needs a number")
        arguments = arguments[2:]
    if not arguments:
        sys.exit(__doc__)
    levels = []
    for argument in arguments:
        label, _, directory = argument.partition("=")
        if not directory:
            fail(f"'{argument}' is not LABEL=SIGNOFF_DIR")
        levels.append((label, directory, read_level(directory, fixed_mw)))
    print(f".. generated by scripts/power_parts.py from {', '.join(d for _, d, _ in levels)}")
    print()
    header = ["Part"] + [label for label, _, _ in levels]
    rows = []
    for part in levels[0][2]["parts"]:
        rows.append([part] + [f"{level['parts'][part]:.1f} mW" for _, _, level in levels])
    rows.append(["total (``power_mw``)"] + [f"{level['figures']['power_mw']:.1f} mW" for _, _, level in levels])
    rows.append(["energy over the workload"] +
                [f"{level['figures']['workload_energy_nj'] / 1000:.1f} uJ" for _, _, level in levels])
    table("Power at tt over the workload by part", header, rows)
    pins = sorted(levels[0][2]["cycles"])
    for _, directory, level in levels:
        if sorted(level["cycles"]) != pins:
            fail(f"{directory} has other macros than {levels[0][1]}")
    rows = []
    for pin in pins:
        macro, port = pin.rsplit(".", 1)
        rows.append([f"``{macro.removesuffix('.u_macro')}`` {port}"] +
                    [f"{round(level['cycles'][pin]):,} ({round(level['accessed'][pin]):,})" for _, _, level in levels])
    rows.append([f"all {len(pins)} ports"] +
                [f"{round(sum(level['cycles'].values())):,} ({round(sum(level['accessed'].values())):,})"
                 for _, _, level in levels])
    table("Clocked cycles of each macro port over the workload (in brackets, the cycles in which its chip "
          "select is low), read back from the activity file's six-digit densities and duties, so good to "
          "about one cycle a port", ["Port"] + header[1:], rows)


if __name__ == "__main__":
    main()
