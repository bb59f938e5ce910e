#!/usr/bin/env python3
"""Write the reStructuredText tables of one metal-only change.

The include holds four tables: the spare cells used and left free, the changed nets
with their new wire, the worst slack through the changed nets in each mode, and the
masks that differ from the start layout (the table of scripts/mask_diff.py, taken as
it is).

example:
  scripts/eco_tables.py prx_m1 --start-def build/prx/5_final.def \\
      --final-def M1/out/5_final.def --spares M1/spares.tsv --nets M1/nets.tsv \\
      --slack M1/func_ss.tsv --slack M1/func_ff.tsv \\
      --slack M1/shift_ss.tsv --slack M1/shift_ff.tsv \\
      --masks M1/masks.inc --output doc/eco/prx_m1.inc

Each --slack file is the output of scripts/eco_slack.tcl for one mode and corner.
Every mode needs one setup and one hold file, and every file must cover exactly
the nets of --nets.
"""

import argparse
import collections
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"(spare_\d+)_[a-z0-9]+_[ab]$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NETS_HEADER = ["net", "new_wire_um", "new_wire_layers", "new_pin_vias"]

# signal pins of the spare masters
PINS = {
    "sdfrtp_1": ({"CLK", "D", "RESET_B", "SCD", "SCE"}, {"Q"}),
    "inv_2": ({"A"}, {"Y"}),
    "nand2_2": ({"A", "B"}, {"Y"}),
    "nor2_2": ({"A", "B"}, {"Y"}),
    "a21oi_2": ({"A1", "A2", "B1"}, {"Y"}),
    "o21ai_2": ({"A1", "A2", "B1"}, {"Y"}),
    "mux2_2": ({"A0", "A1", "S"}, {"X"}),
    "xor2_2": ({"A", "B"}, {"X"}),
    "buf_4": ({"A"}, {"X"}),
}


def fail(message):
    sys.exit(f"eco_tables: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read().splitlines()


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    """Spare masters, the nets on their pins, and every net name of a DEF."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        text = file.read()

    masters = {}
    for name, master in re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)", section(text, "COMPONENTS", path), re.M):
        if SPARE.match(name):
            master = master.removeprefix(PREFIX)
            if master not in PINS:
                fail(f"{path}: spare {name} is a {master}, which has no pin list here")
            masters[name] = master
    if not masters:
        fail(f"{path}: no spare cells")

    pins = collections.defaultdict(dict)
    names = set()
    for statement in re.split(r"\n\s*-\s+", section(text, "NETS", path))[1:]:
        name, _, rest = statement.replace("\n", " ").partition(" ")
        names.add(name)
        connections = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
        if "spare_" not in connections:
            continue
        for instance, pin in PIN.findall(connections):
            if instance in masters:
                pins[instance][pin] = name
    return masters, pins, names


def is_free(instance, master, pins):
    inputs, outputs = PINS[master]
    connected = pins.get(instance, {})
    unknown = set(connected) - inputs - outputs
    if unknown:
        fail(f"{instance} has pins {sorted(unknown)}, which a {master} lacks")
    low = SPARE.match(instance).group(1) + "_low"
    return all(connected.get(pin) == low for pin in inputs) and not outputs & set(connected)


def read_spares(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            fail(f"{path} line {number}: expected net, type, instance, x and y")
        rows.append(fields[:3])
    if not rows:
        fail(f"{path}: no spare used")
    return rows


def read_nets(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != NETS_HEADER:
        fail(f"{path}: the first line must be {' '.join(NETS_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number}: expected {len(NETS_HEADER)} fields")
        try:
            rows.append((fields[0], float(fields[1]), fields[2], int(fields[3])))
        except ValueError:
            fail(f"{path} line {number}: no length or via count")
    if not rows:
        fail(f"{path}: no changed net")
    return rows


def read_slack(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run\t") or len(lines[0].split("\t")) != 4:
        fail(f"{path}: no run line")
    _, mode, corner, check = lines[0].split("\t")
    if check not in ("setup", "hold"):
        fail(f"{path}: check {check} is neither setup nor hold")
    if not lines[-1].startswith("end\t"):
        fail(f"{path}: no end line, so the run stopped early")
    paths = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] != "net" or len(fields) != 5:
            fail(f"{path}: unexpected line {line!r}")
        _, net, slack, start, end = fields
        paths[net] = None if slack == "unconstrained" else (float(slack), start, end)
    count = lines[-1].split("\t")[1]
    if str(len(paths)) != count:
        fail(f"{path}: {len(paths)} nets, but the end line counts {count}")
    return mode, corner, check, paths


def read_masks(path):
    lines = read_lines(path)
    if not any(line.startswith(".. list-table::") for line in lines):
        fail(f"{path}: no list-table")
    if not any(line.startswith("   * - ") for line in lines):
        fail(f"{path}: the mask table has no rows")
    return lines


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(name):
    return f"``{name.strip()}``"


def spare_table(arguments):
    start_masters, start_pins, _ = read_def(arguments.start_def)
    masters, pins, net_names = read_def(arguments.final_def)
    if start_masters != masters:
        fail(f"the spare cells of {arguments.start_def} and {arguments.final_def} differ")

    free_start = {name for name, master in start_masters.items() if is_free(name, master, start_pins)}
    free_final = {name for name, master in masters.items() if is_free(name, master, pins)}

    used = {}
    for net, kind, instance in read_spares(arguments.spares):
        if instance not in masters:
            fail(f"{arguments.spares}: {instance} is no spare cell of {arguments.final_def}")
        if masters[instance].rpartition("_")[0] != kind:
            fail(f"{arguments.spares}: {instance} is a {masters[instance]}, not a {kind}")
        if instance not in free_start:
            fail(f"{instance} is not free in {arguments.start_def}")
        output = next(iter(PINS[masters[instance]][1]))
        if pins[instance].get(output) != net:
            fail(f"{instance}/{output} is not on {net} in {arguments.final_def}")
        used[instance] = net

    # a spare taken without a row in the spare list would be missing from the table
    untracked = sorted(free_start - free_final - set(used))
    if untracked:
        fail(f"{', '.join(untracked)} left the free spares but are not in {arguments.spares}")

    rows = []
    for master in PINS:
        instances = sorted(name for name in used if masters[name] == master)
        rows.append([
            master,
            str(sum(1 for name in free_start if masters[name] == master)),
            str(len(instances)),
            ", ".join(f"{literal(name)} ({literal(used[name])})" for name in instances) or "-",
            str(sum(1 for name in free_final if masters[name] == master)),
        ])
    rows.append(["Total", str(len(free_start)), str(len(used)), "-", str(len(free_final))])
    header = ["Type", "Free at start", "Used", "Instances (output net)", "Free after"]
    return table(header, rows), net_names


def net_table(arguments, net_names):
    nets = read_nets(arguments.nets)
    missing = [name for name, *_ in nets if name not in net_names]
    if missing:
        fail(f"{', '.join(missing)} of {arguments.nets} are not in {arguments.final_def}")
    rows = [[literal(name), f"{length:.1f}", ", ".join(layers.split()), str(vias)] for name, length, layers, vias in nets]
    rows.append(["Total", f"{sum(row[1] for row in nets):.1f}", "-", str(sum(row[3] for row in nets))])
    return table(["Net", "New wire (um)", "Layers", "New pin vias"], rows), [row[0] for row in nets]


def slack_table(arguments, net_order):
    runs = {}
    corners = {}
    for path in arguments.slack:
        mode, corner, check, paths = read_slack(path)
        if (mode, check) in runs:
            fail(f"{path}: a second {check} run in mode {mode}")
        if set(paths) != set(net_order):
            fail(f"{path}: the nets differ from those of {arguments.nets}")
        runs[mode, check] = paths
        corners.setdefault(check, set()).add(corner)
    modes = sorted({mode for mode, _ in runs})
    for mode in modes:
        for check in ("setup", "hold"):
            if (mode, check) not in runs:
                fail(f"no {check} run in mode {mode}")

    columns = [(mode, check) for mode in modes for check in ("setup", "hold")]
    worst = {}
    for column in columns:
        timed = [(path[0], net, path[2]) for net, path in runs[column].items() if path]
        worst[column] = min(timed) if timed else None

    def slack(path):
        return f"{path[0]:.3f}" if path else "unconstrained"

    rows = [
        ["Worst slack"] + [slack(worst[column]) for column in columns],
        ["Through"] + [literal(worst[column][1]) if worst[column] else "-" for column in columns],
        ["End point"] + [literal(worst[column][2]) if worst[column] else "-" for column in columns],
    ]
    for net in net_order:
        rows.append([literal(net)] + [slack(runs[column][net]) for column in columns])
    header = ["Net"] + [f"{mode} {check} (ns)" for mode, check in columns]
    corner_text = " and ".join(f"{check} at {', '.join(sorted(corners[check]))}" for check in ("setup", "hold"))
    text = (f"Slack is the worst of the paths through each net, {corner_text}. "
            "On a clock net these are the paths launched or captured by the registers that it clocks.")
    return [text, ""] + table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", help="name of the changed level, such as prx_m1")
    parser.add_argument("--start-def", required=True, help="final DEF of the start layout")
    parser.add_argument("--final-def", required=True, help="final DEF of the changed level")
    parser.add_argument("--spares", required=True, help="spares.tsv: net, type, instance, x, y of every spare used")
    parser.add_argument("--nets", required=True, help="nets.tsv: the changed nets and their new wire")
    parser.add_argument("--slack", required=True, action="append", help="TSV from scripts/eco_slack.tcl, once per mode and corner")
    parser.add_argument("--masks", required=True, help="mask table from scripts/mask_diff.py")
    parser.add_argument("--output", "-o", required=True, help="include to write, such as doc/eco/prx_m1.inc")
    arguments = parser.parse_args()

    spares, net_names = spare_table(arguments)
    nets, net_order = net_table(arguments, net_names)
    slack = slack_table(arguments, net_order)
    masks = read_masks(arguments.masks)

    lines = [f".. generated by scripts/eco_tables.py from the {arguments.level} build", ""]
    lines += [".. rubric:: Spare cells", "", "Tie cells (conb_1) are not counted.", ""] + spares
    lines += [".. rubric:: Changed nets", ""] + nets
    lines += [".. rubric:: Slack through the changed nets", ""] + slack
    lines += [".. rubric:: Masks", ""] + masks
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"{arguments.level}: {len(net_order)} changed nets written to {arguments.output}")


if __name__ == "__main__":
    main()
