# Powellite-RX

Powellite-RX is a VDE-TER 16QAM burst receiver with iterative channel
re-estimation, built as one hard block (`prx`) for sky130hd at an 80 MHz core
clock. It takes 10-bit I/Q samples from timing recovery, estimates the channel
per 16-symbol segment, equalizes, decodes the rate-1/2 turbo code with one
sliding-window max-log-MAP SISO and re-estimates from soft symbols over up to
four passes. Payload leaves on a 32-bit AXI4-Stream port and control is APB4.
The block holds nine SRAM macros and 44,489 synthesized standard cells. The
chip places two copies, one per receive antenna.

![Routed layout](doc/images/prx_layout.png)

The picture is the routed base block of run R4 (`make readme-picture
README_STAGE=5_final`): the sample-buffer column on the west edge, the segment
memory beside it, the decoder's four memories in the south-east, the SISO in
the cross between them and the process-monitor keep-out in the north-east
corner.

Two revisions ship until the link-layer block's owner approves the new
floorplan: the base `prx`, whose payload pins are on the north edge, and the
payload-east revision `prx_eco`, made from the base's routed database by the
script in `eco/`, with the 51 payload pins on the east edge and tighter port
budgets. Their function is the same.

## Release 1.1

Release 1.1 prepares the base for late changes in metal alone and adds what a
production block carries: 46 groups of spare cells (644 cells with their tie
cells, 1.01% of the placed cells), 6.9 nF of decap cells outside the east
band, corner derates on the SRAM macros taken from the kit's data (2.03 late
on their delays and setup checks, 0.63 early on their delays, replacing 10%),
a hold margin of 0.106 ns on the macros' clock pins, which takes their
negative hold constraint as zero, and a hold repair margin set from the
measured difference between the flow's estimate and sign-off's extraction
(record H1). The function, RTL, outline, macros, keep-out, pins, clocks and
port budgets are those of release 1.0, and the payload-east revision is
rebuilt by its own script on the new base.

Run R4 is `make signoff` on a clean clone of commit 181067d, which ended with
exit 0 in 90 minutes. Both revisions end **`SIGNOFF PASS`** (`prx` 29 checks
passed, `prx_eco` 30), so release 1.1 is **signed off**, and
`signoff/pending` is empty. Every one of the project's own checks passed on
both revisions, and the lock check passed. Run R3 (commit 9898557), the
release's first run, had ended `SIGNOFF OPEN` on the form of one constraint:
an early check derate of 0.63 on the macros, which makes their negative hold
constraints stricter but which the sign-off command reads as easing them.
R4's constraints write that pessimism as the hold margin instead; record R4
shows the worst macro hold check before and after, and that no other hold
endpoint changed.

Release 1.0 (both revisions signed off, `SIGNOFF PASS`, run R2) can still be
rebuilt with `make signoff` from its commit 657d689.

| Target | Limit (base / east-pin) | `prx` | `prx_eco` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles | 64,213 cycles |
| Setup, every mode and corner, extracted (estimate) | met | +0.598 ns | +0.599 ns |
| Hold and removal, every mode and corner, extracted (estimate) | met | +0.068 ns (hold; removal +0.092 ns) | +0.069 ns (hold; removal +0.092 ns) |
| SRAM macros, worst read setup at ss and input hold at ff (estimate) | met | +2.850 ns, +0.121 ns | +2.850 ns, +0.121 ns |
| Sample input delay | 5.0 / 6.25 ns | met | met |
| Payload output delay, `m_axis_tready` input | 5.0 / 6.8 ns | met, worst output +4.651 ns | met, worst output +1.081 ns |
| APB input and output delay, `irq` | 9.0 ns | met | met |
| Clock insertion, core_clk at ss (own check) | 3.5 ns | 3.355 ns latest, 3.154 ns mean | 3.356 ns latest, 3.157 ns mean |
| Clock skew, core_clk at ss (own check) | 0.6 ns | 0.395 ns | 0.396 ns |
| Starting utilization, whole core | 46% | 46.03% | same cells and outline |
| Outline, frozen at RTL freeze | 3,065.44 x 2,189.60 um | as frozen | as frozen |
| Keep-out, north-east | a fifth of the width | 613 um square, no cells, no routing below met5 | unchanged |
| Routing layers | met1 to met4 signals, met5 grid | router violations 0 | router violations 0 |
| Static IR drop | 2.5% per rail | 0.085% at 132.0 mW (estimate) | 0.085% at 132.0 mW (estimate) |
| Spare cells | about 1%, a group within 150 um of every control register, none in the band | 46 groups, 644 cells (1.01%), farthest control register 121.2 um | the same spares, none used or moved |
| Decap cells | derived against the area outside the band, none beside an and2_0 | 6.9 nF, 176,129 cells over 2.09 mm2, droop bound 7.4%, none beside the 324 and2_0 and conb_1 cells | the same decaps, none in the band |
| SRAM corner derate | from the kit's data | 2.03 late on delays and setup checks, 0.63 early on delays, 0.106 ns hold margin on the clock pins | the same |
| Scan chains | 7 on core_clk balanced, 1 on pclk | 1,403 to 1,404 flops, and 156; shift passes | unchanged; shift passes |
| Equivalence, final netlist to RTL | equivalent | equiv passes (full proof), rtl passes: 9,250 of 10,039 registers' next states proved, the other 789 on 64 random runs of 20,000 cycles | the same |
| Line and branch coverage | 90% | 98.3%, 96.9% | 98.3%, 96.9% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (record M4) | 26 of 30, 18 of 20 |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes |
| Standard cells changed by the revision, spares left out | at most 3% | n/a | 468 of 63,534 (0.74%), sign-off share 0.0089 |
| Clock tree, macros, keep-out, other pins | unchanged by the revision | n/a | frozen check passes |
| Hand-off views | GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC | built and read back | built and read back |

Every figure is from run R4 (commit 181067d); the spare and decap figures are
those that its placement and route stages reported. Setup and hold figures, the SRAM figures and the power rest on the
SRAMs' typical-only timing views with the corner derate and the hold margin,
so they are estimates. Setup is 0.157 ns below R3's, from a different path of
the flow's repair after the clock tree (record R4). The RTL was frozen at
commit bb7bff2. The block is flat, so there is no flat timing across a
hierarchy to check. Runs are listed in `runs/runs.rst`, each with its commit
and a record of what it decided; record R4 gives release 1.1's figures
against R3's, and record R3 against release 1.0's.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-tests, the testbench with coverage and mutants through
the sign-off command, synthesis, floorplan and placement with the floorplan and
scan check, equivalence of the placed netlist to the RTL, the early sign-off
run on the placed design, a four-state reset simulation and a scan shift
simulation through all eight chains. It took about 10 minutes on this machine.

`make signoff` builds both revisions from a clean checkout: the base to GDS
(about five minutes from the RTL), the payload-east revision from the base's
routed database (two minutes), and the hand-off views of both (`make views`,
about six minutes). It then runs the project's own checks on each final
layout (clock insertion and skew, floorplan and scan targets or the
revision's pins and limits, four-state reset, scan shift through every chain)
and the whole sign-off command on both revisions side by side, which takes
about 75 minutes, most of it in DRC. Each sign-off run records its figures
in `runs/signoff.csv`. Other targets: `make synth`,
`floorplan`, `place`, `cts`, `route`, `gds`, `eco`, `eco-check`, `views`,
`check-clock`, `picture`, `readme-picture`, `equiv`, `early`,
`sram-derate-check` (the derate table and every SDC's macro hold margin
against the kit's views, part of `make ci`), `sram-paths` and
`hold-endpoints` (tables of the worst macro paths and of every hold endpoint
on sign-off's extraction, for the run records; they judge nothing),
`sram-derate` and `spare-table` (regenerate the specification's derate table
and the integration notes' spare table), `cases` (regenerates `tests/cases/`
from the reference model).

Tools needed on the machine:

- `signoff`, the sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off);
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- OpenROAD and OpenSTA (pictures, reading the views back, the SRAM path
  and hold endpoint tables), ngspice (the decap capacitance measurement only), Verilator 5,
  Yosys, KLayout, Python 3 with NumPy, ImageMagick (`magick`, for the README
  picture only), and the sky130A PDK with `sky130_fd_sc_hd` and
  `sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the four-state and scan checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the payload-east revision's in `prx_eco/` |
| `flow/` | the layout scripts by stage, and the hand-off views |
| `eco/` | the payload-east revision: its script on the base's routed database and its checks |
| `scripts/` | the floorplan and scan check, the clock check, the limits check of the revision, tables for the documents |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configurations and limits of both revisions, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
