#!/usr/bin/env python3
"""Table the hand-off figures of every level's final layout, for the integration notes.

usage: scripts/handoff_figures.py RUN BUILD [LEVEL=BUILD ...] > doc/handoff_figures.inc

RUN names the run that built BUILD (for example R14); it is written into the table's title, so
where LEVEL=BUILD takes a level from another run's build folder, RUN names both runs.
BUILD is that run's build folder after make signoff: sign-off's report of each level
(BUILD/signoff/LEVEL/report.json), the project's clock check (BUILD/LEVEL/reports/
clock_check.rpt), the route stage's decap report (BUILD/LEVEL/reports/4_route.decap.rpt) and the
placement check's log (BUILD/LEVEL/logs/check_place.log) of each level laid out from its netlist,
and the final DEF, the east stage's change report (BUILD/LEVEL/reports/eco.changes.rpt) and the
east check's log (BUILD/LEVEL/logs/check_eco.log, whose summary must find the spares as in the
base) of each east form. A file, report item or line that is missing or can't be read stops the script with an
error; it writes no partial table.

The droop bound is the specification's (section Decoupling): the charge that the level's power
at tt draws from the supply in one core_clk period, over its decap capacitance. An east form's
decap capacitance counts its final DEF's decaps at the pF per cell, master by master, of its base
level's decap report.
"""

import json
import os
import re
import sys

LEVELS = ["prx", "prx_eco", "prx_m1", "prx_eco_m1", "prx_compact", "prx_compact_east", "prx_fast",
          "prx_fast_east"]
BASE_OF = {"prx_eco": "prx", "prx_eco_m1": "prx_m1", "prx_compact_east": "prx_compact",
           "prx_fast_east": "prx_fast"}
PERIOD_NS = {"prx_fast": 10.0, "prx_fast_east": 10.0}
DEFAULT_PERIOD_NS = 12.5
SUPPLY_V = 1.8


class FigureError(Exception):
    pass


def read(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")


def signoff(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        report = json.loads(read(path))
    except ValueError as error:
        raise FigureError(f"{path}: {error}")
    figures = report.get("figures", {})
    out = {"verdict": report.get("verdict")}
    for key in ("power_mw", "clock_power_mw", "macro_power_mw", "sequential_power_mw",
                "combinational_power_mw", "setup_slack_ns", "hold_slack_ns", "changed_cells_share"):
        value = figures.get(key)
        if isinstance(value, (int, float)):
            out[key] = float(value)
        elif key != "changed_cells_share" or level in BASE_OF:
            raise FigureError(f"{path}: no figure {key}")
    if not out["verdict"]:
        raise FigureError(f"{path}: no verdict")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for rail in ("VDD", "VSS"):
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        match = re.match(r"\s*([\d.]+) %", texts[0]) if texts else None
        if not match:
            raise FigureError(f"{path}: no IR item drop/{rail} with a percentage")
        out[f"ir_{rail}"] = float(match.group(1))
    return out


def clock_check(build, level):
    path = os.path.join(build, level, "reports", "clock_check.rpt")
    header = None
    rows = {}
    for line in read(path).splitlines():
        words = line.split()
        if words[:2] == ["clock", "corner"]:
            header = words
        elif header and len(words) == len(header):
            rows[(words[0], words[1])] = dict(zip(header, words))
    out = {}
    for clock, corner, names in (("core_clk", "ss_100C_1v60", ("latest", "mean", "skew")),
                                 ("core_clk", "tt_025C_1v80", ("latest",)),
                                 ("core_clk", "ff_n40C_1v95", ("latest",)),
                                 ("pclk", "ss_100C_1v60", ("latest", "sinks"))):
        row = rows.get((clock, corner))
        if row is None:
            raise FigureError(f"{path}: no row {clock} {corner}")
        for name in names:
            out[f"{clock}_{corner[:2]}_{name}"] = row[name]
    return out


def decap_report(build, level):
    path = os.path.join(build, level, "reports", "4_route.decap.rpt")
    masters = {}
    total = None
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 4 and words[0].startswith("sky130_fd_sc_hd__decap_"):
            masters[words[0]] = (int(words[1]), float(words[3]))
        elif len(words) == 4 and words[0] == "total":
            total = (int(words[1]), float(words[3]))
    if total is None or not masters:
        raise FigureError(f"{path}: no total or master lines")
    return total, masters


def def_decaps(build, level):
    path = os.path.join(build, level, "5_final.def")
    counts = {}
    in_components = False
    for line in read(path).splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            if len(words) > 2 and words[2].startswith("sky130_fd_sc_hd__decap_"):
                counts[words[2]] = counts.get(words[2], 0) + 1
    if not in_components:
        raise FigureError(f"{path}: no COMPONENTS section")
    return counts


def placement_check(build, level):
    path = os.path.join(build, level, "logs", "check_place.log")
    for line in read(path).splitlines():
        match = re.match(r"spares: (\d+) groups, (\d+) cells, [\d.]+% of (\d+) placed cells", line)
        if match:
            return {"spare_groups": int(match.group(1)), "spare_cells": int(match.group(2)),
                    "placed_cells": int(match.group(3))}
    raise FigureError(f"{path}: no line 'spares: N groups, N cells'")


def east_changes(build, level):
    path = os.path.join(build, level, "reports", "eco.changes.rpt")
    for line in read(path).splitlines():
        match = re.match(r"changed (\d+) of (\d+) standard cells of the base, ([\d.]+)%", line)
        if match:
            return int(match.group(1)), int(match.group(2)), match.group(3)
    raise FigureError(f"{path}: no line 'changed N of M standard cells of the base'")


def east_check(build, level):
    path = os.path.join(build, level, "logs", "check_eco.log")
    for line in read(path).splitlines():
        if line.startswith("eco check: ") and "spares as in the base" in line:
            return
    raise FigureError(f"{path}: no line saying that the spares are as in the base")


def level_figures(build, level):
    figures = signoff(build, level)
    figures.update(clock_check(build, level))
    base = BASE_OF.get(level, level)
    total, masters = decap_report(build, base)
    if level in BASE_OF:
        counts = def_decaps(build, level)
        count = sum(counts.values())
        capacitance = 0.0
        for master, number in counts.items():
            if master not in masters:
                raise FigureError(f"{level}: decap master {master} is not in {base}'s decap report")
            capacitance += number * masters[master][1] / masters[master][0]
        figures["decaps"] = (count, capacitance, total[0] - count)
        figures["changed"] = east_changes(build, level)
        east_check(build, level)
    else:
        figures["decaps"] = (total[0], total[1], 0)
        figures.update(placement_check(build, level))
    period = PERIOD_NS.get(level, DEFAULT_PERIOD_NS)
    charge = figures["power_mw"] * 1e-3 / SUPPLY_V * period * 1e-9
    figures["droop_mv"] = charge / (figures["decaps"][1] * 1e-12) * 1e3
    return figures


def rows(levels, figures):
    def each(function):
        return [function(figures[level], level) for level in levels]

    def decaps(f, level):
        count, capacitance, removed = f["decaps"]
        text = f"{capacitance / 1000:.2f} nF, {count:,} cells"
        return text + (f" ({removed} fewer than the base level)" if level in BASE_OF else "")

    def spares(f, level):
        if level in BASE_OF:
            return f"as in {BASE_OF[level]} (east check)"
        return f"{f['spare_groups']} groups, {f['spare_cells']} cells"

    def changed(f, level):
        if level not in BASE_OF:
            return "n/a"
        cells, of, share = f["changed"]
        return f"{cells:,} of {of:,} ({share}%); {f['changed_cells_share']:.4f}"

    return [
        ("sign-off verdict", each(lambda f, l: f"SIGNOFF {f['verdict']}")),
        ("setup; hold and removal, every mode and corner (ns)",
         each(lambda f, l: f"{f['setup_slack_ns']:+.3f}; {f['hold_slack_ns']:+.3f}")),
        ("core_clk insertion at ss: latest, mean; skew (ns)",
         each(lambda f, l: f"{f['core_clk_ss_latest']}, {f['core_clk_ss_mean']}; {f['core_clk_ss_skew']}")),
        ("core_clk latest at tt, ff (ns)",
         each(lambda f, l: f"{f['core_clk_tt_latest']}, {f['core_clk_ff_latest']}")),
        ("pclk latest at ss (ns); registers",
         each(lambda f, l: f"{f['pclk_ss_latest']}; {f['pclk_ss_sinks']}")),
        ("power at tt over the workload (mW, estimate)", each(lambda f, l: f"{f['power_mw']:.2f}")),
        ("of it: clock tree, macros, registers, logic (mW)",
         each(lambda f, l: f"{f['clock_power_mw']:.1f}, {f['macro_power_mw']:.1f}, "
                           f"{f['sequential_power_mw']:.1f}, {f['combinational_power_mw']:.1f}")),
        ("static IR drop, VDD; VSS", each(lambda f, l: f"{f['ir_VDD']:.3f}%; {f['ir_VSS']:.3f}%")),
        ("decap cells", each(decaps)),
        ("droop bound of the specification (mV)", each(lambda f, l: f"{f['droop_mv']:.0f}")),
        ("spare cells", each(spares)),
        ("cells changed by the east change, its own count; sign-off's share", each(changed)),
    ]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[2])
    run, build = sys.argv[1], sys.argv[2]
    builds = {level: build for level in LEVELS}
    for argument in sys.argv[3:]:
        level, _, other = argument.partition("=")
        if level not in builds or not other:
            sys.exit(f"hand-off figures: {argument} is no LEVEL=BUILD of a known level")
        builds[level] = other
    try:
        figures = {level: level_figures(builds[level], level) for level in LEVELS}
    except FigureError as error:
        sys.exit(f"hand-off figures: {error}")
    print(f".. generated by scripts/handoff_figures.py from the builds of run {run}")
    print()
    print(f".. list-table:: Figures of each level's final layout (run {run})")
    print("   :header-rows: 1")
    print("   :stub-columns: 1")
    print()
    print("   * - Figure")
    for level in LEVELS:
        print(f"     - ``{level}``")
    for name, values in rows(LEVELS, figures):
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
