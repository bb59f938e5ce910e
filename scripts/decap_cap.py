#!/usr/bin/env python3
"""Print the VPWR-VGND capacitance of the sky130_fd_sc_hd decap cells at 1.8 V.

usage: scripts/decap_cap.py [FREQUENCY_HZ]

Each cell is simulated by ngspice with the kit's cell netlist and the combined
models at the tt corner and 25 C, and read from the imaginary part of the
supply current at FREQUENCY_HZ (default 1 MHz).
"""

import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ["decap_3", "decap_4", "decap_6", "decap_8", "decap_12"]
SUPPLY = 1.8


def fail(text):
    sys.exit(f"decap_cap: {text}")


def read_widths(lef):
    text = lef.read_text()
    widths = {}
    for cell in CELLS:
        match = re.search(rf"^MACRO sky130_fd_sc_hd__{cell}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if not match:
            fail(f"no SIZE for {cell} in {lef}")
        widths[cell] = (float(match.group(1)), float(match.group(2)))
    return widths


def main():
    frequency = float(sys.argv[1]) if len(sys.argv) > 1 else 1e6
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
    models = pdk / "libs.tech/combined/sky130.lib.spice"
    netlist = pdk / "libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"
    lef = pdk / "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    for path in (models, netlist, lef):
        if not path.is_file():
            fail(f"{path} is missing")
    ngspice = shutil.which("ngspice")
    if not ngspice:
        fail("ngspice is not on PATH")
    sizes = read_widths(lef)

    # one supply a cell, VPB on VPWR and VNB on VGND as the rails join them
    deck = ["decap capacitance", f".lib {models} tt", f".include {netlist}", ".temp 25"]
    for cell in CELLS:
        deck.append(f"V{cell} p_{cell} 0 dc {SUPPLY} ac 1")
        deck.append(f"X{cell} 0 0 p_{cell} p_{cell} sky130_fd_sc_hd__{cell}")
    deck += [".control", f"ac lin 1 {frequency} {frequency}"]
    for cell in CELLS:
        deck.append(f"let c_{cell} = -imag(i(v{cell})) / (2 * pi * {frequency})")
        deck.append(f"print c_{cell}")
    deck += [".endc", ".end"]

    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "decap.sp"
        path.write_text("\n".join(deck) + "\n")
        run = subprocess.run([ngspice, "-b", str(path)], capture_output=True, text=True, cwd=folder)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    values = {}
    for cell in CELLS:
        match = re.search(rf"^c_{cell}\s*=\s*([-+0-9.eE]+)\s*$", run.stdout, re.M)
        if not match:
            fail(f"no value for {cell} in the ngspice output")
        values[cell] = float(match.group(1)) * 1e15
        if not math.isfinite(values[cell]) or values[cell] <= 0:
            fail(f"{cell} reads {values[cell]} fF")

    print(f"VPWR-VGND capacitance at {SUPPLY} V, tt, 25 C, {frequency:g} Hz")
    print(f"{'cell':<10} {'width um':>9} {'area um2':>9} {'C fF':>8} {'fF/um2':>7}")
    for cell, capacitance in values.items():
        width, height = sizes[cell]
        area = width * height
        print(f"{cell:<10} {width:>9.2f} {area:>9.3f} {capacitance:>8.2f} {capacitance / area:>7.3f}")


if __name__ == "__main__":
    main()
