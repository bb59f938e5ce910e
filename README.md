# Powellite-RX

Powellite-RX is a VDE-TER 16QAM burst receiver with iterative channel
re-estimation, built as one hard block (`prx`) for sky130hd at an 80 MHz core
clock. It takes 10-bit I/Q samples from timing recovery, estimates the channel
per 16-symbol segment, equalizes, decodes the rate-1/2 turbo code with one
sliding-window max-log-MAP SISO and re-estimates from soft symbols over up to
four passes. Payload leaves on a 32-bit AXI4-Stream port and control is APB4.
The block holds nine SRAM macros and 44,410 synthesized standard cells. The
chip places two copies, one per receive antenna.

![Routed layout](doc/images/prx_layout.png)

The picture is the routed base block of run R1 (`make readme-picture
README_STAGE=5_final`): the sample-buffer column on the west edge, the segment
memory beside it, the decoder's four memories in the south-east, the SISO in
the cross between them and the process-monitor keep-out in the north-east
corner.

Two revisions ship until the link-layer block's owner approves the new
floorplan: the base `prx`, whose payload pins are on the north edge, and the
payload-east revision `prx_eco`, made from the base's routed database by the
script in `eco/`, with the 51 payload pins on the east edge and tighter port
budgets. Their function is the same.

## Release 1.0

Both revisions are **signed off**. Run R2, `make signoff` on a clean clone of
the release commit 657d689, gave `SIGNOFF PASS` for `prx` (28 checks passed)
and for `prx_eco` (29 passed), and every one of the project's own checks
passed on both: clock insertion and skew, the floorplan and scan targets, the
revision's pins and limits, the four-state reset simulation and the scan
shift through every chain. `signoff/pending` is empty. Checks that had
nothing to judge are listed as not applicable by the command: levels (the
block is flat), faults (none listed), rebuilt (no committed view), frozen for
the base, and record, which wrote each revision's figures to
`runs/signoff.csv` rather than comparing them. The lock check was not
applicable in the clone, which stood where no locked files were beside it.
`signoff lock` in the working checkout at the same commit passed.

The payload-east revision moves the 51 payload pins to the east edge south of
the keep-out, in the order that `doc/interface.rst` tables, and changed 325
of the base's 63,265 placed standard cells (0.51% by the script's count;
sign-off counts 151 added, 11 removed, 102 resized and 103 moved, a share of
0.0058 against 0.03). Use the base until the east floorplan is approved.

| Target | Limit (base / east-pin) | `prx` | `prx_eco` |
|---|---|---|---|
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles | 64,213 cycles |
| Setup, every mode and corner, extracted (estimate) | met | +0.410 ns | +0.409 ns |
| Hold, every mode and corner, extracted (estimate) | met | +0.039 ns | +0.039 ns |
| Sample input delay | 5.0 / 6.25 ns | met | met |
| Payload output delay, `m_axis_tready` input | 5.0 / 6.8 ns | met, worst output +4.826 ns | met, worst output +1.810 ns |
| APB input and output delay, `irq` | 9.0 ns | met | met |
| Clock insertion, core_clk at ss | 3.5 ns | 3.202 ns latest, 3.052 ns mean | 3.202 ns latest, 3.053 ns mean |
| Clock skew, core_clk at ss | 0.6 ns | 0.318 ns | 0.318 ns |
| Starting utilization, whole core | 46% | 46.02% | same cells and outline |
| Outline, frozen at RTL freeze | 3,065.44 x 2,189.60 um | as frozen | as frozen |
| Keep-out, north-east | a fifth of the width | 613 um square, no cells, no routing below met5 | unchanged |
| Routing layers | met1 to met4 signals, met5 grid | router violations 0 | router violations 0 |
| Static IR drop | 2.5% per rail | 0.085% at 131.9 mW (estimate) | 0.085% at 131.9 mW (estimate) |
| Scan chains | 7 on core_clk balanced, 1 on pclk | 1,403 to 1,404 flops, and 156; shift passes | unchanged; shift passes |
| Equivalence, final netlist to RTL | equivalent | equiv passes (full proof), rtl passes with 808 of 30,731 points on random cycles | the same |
| Line and branch coverage | 90% | 98.3%, 96.9% | 98.3%, 96.9% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (record M4) | 26 of 30, 18 of 20 |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes |
| Standard cells changed by the revision | at most 3% | n/a | 325 of 63,265 (0.51%), share 0.0058 |
| Clock tree, macros, keep-out, other pins | unchanged by the revision | n/a | frozen check passes |
| Hand-off views | GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC | built and read back | built and read back |

Every figure is from run R1 (commit 738db93) unless another run is named,
and run R2 repeated each of them exactly at the release commit. Setup and hold
figures, and the power, rest on the SRAMs' typical-only timing views with a
10% derate, so they are estimates. The RTL was frozen at commit bb7bff2. The
block is flat, so there is no flat timing across a hierarchy to check. Runs are
listed in `runs/runs.rst`, each with its commit and a record of what it
decided.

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
about 65 minutes, most of it in DRC. Each sign-off run
records its figures in `runs/signoff.csv`. Other targets: `make synth`,
`floorplan`, `place`, `cts`, `route`, `gds`, `eco`, `eco-check`, `views`,
`check-clock`, `picture`, `readme-picture`, `equiv`, `early`, `cases`
(regenerates `tests/cases/` from the reference model).

Tools needed on the machine:

- `signoff`, the sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off);
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- OpenROAD and OpenSTA (pictures, and reading the views back), Verilator 5,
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
