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

The picture is the routed block of run S2 (`make readme-picture
README_STAGE=5_final`): the sample-buffer column on the west edge, the segment
memory beside it, the decoder's four memories in the south-east, the SISO in
the cross between them and the process-monitor keep-out in the north-east
corner.

## Targets and results

The block is **not signed off**. It is routed to GDS and the whole sign-off
command has run on it in both modes at the three corners (run S2, commit
74fc4be): 27 checks pass, DRC fails and the mutant draw is open. Four items
stand in `signoff/pending`: 15 DRC markers of npc.2 where an and2_0 abuts
another cell (a fix was tried and taken back, record S2), core_clk insertion
at the slow corner (3.631 ns against 3.5 ns), the mutant draw over all
modules (25 of 30 against 26) and the locked planned size, which is twice the
requirements' estimate.
The RTL was frozen at the tag `rtl-freeze`; after it an RTL change needs a
reason from a report, a review or a failing test. The block is flat, so there
is no flat timing across a hierarchy to check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles | B2, S2 bench |
| Setup, every mode and corner, extracted | met | +0.514 ns | S2 |
| Hold, every mode and corner, extracted | met | +0.068 ns | S2 |
| Sample input delay | 5.0 ns | budget met (slack check) | S2 |
| Payload output delay | 5.0 ns | budget met (slack check) | S2 |
| APB input and output delay | 9.0 ns | budget met (slack check) | S2 |
| Clock insertion, core_clk at ss | 3.5 ns | **3.631 ns** latest, 3.479 ns mean (open) | S2, record K1 |
| Clock skew, core_clk at ss | 0.6 ns | 0.361 ns | S2 |
| Starting utilization, whole core | 46% | 46.02% | S2 |
| Outline | 1.4 : 1 | 3,065.44 x 2,189.60 um | S2 |
| Keep-out, north-east | a fifth of the width | 613 um square, no cells, no routing below met5 | S2 |
| Routing layers | met1 to met4 signals, met5 grid | router violations 0, routing check passes | S2 |
| Static IR drop | 2.5% per rail | 0.08% VDD, 0.08% VSS at 132.5 mW | S2 |
| Scan chains | 7 on core_clk balanced, 1 on pclk | 1,403 to 1,404 flops, and 156; shift simulation passes | S2 |
| Equivalence, final netlist to RTL | equivalent | equiv and rtl pass | S2 |
| Line and branch coverage | 90% | 98.3% lines, 96.9% branches | S2 |
| Mutants caught | 26 of 30, and 14 of 20 in control | **25 of 30** (open), 18 of 20 | S2, record M3 |
| LVS | clean | pass | S2 |
| DRC | clean | **15 markers of npc.2** (open) | S2 |
| East-pin revision | 6.25 / 6.8 ns, at most 3% cells changed | not started | open |

Runs are listed in `runs/runs.rst`, each with its commit and a record of what
it decided.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-tests, the testbench with coverage and mutants through
the sign-off command, synthesis, floorplan and placement with the floorplan and
scan check, equivalence of the placed netlist to the RTL, the early sign-off
run on the placed design, a four-state reset simulation and a scan shift
simulation through all eight chains. It took under 15 minutes on this
machine.

`make signoff` builds the block from a clean checkout to GDS (about three
minutes from the netlist), runs the project's own checks on the final layout
(clock insertion and skew, floorplan and scan targets, four-state reset, scan
shift through every chain) and then the whole sign-off command, which takes
about two hours, most of it in DRC. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `check-clock`, `picture`, `readme-picture`,
`equiv`, `early`, `cases` (regenerates `tests/cases/` from the reference
model).

Tools needed on the machine:

- `signoff`, the sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off);
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- OpenROAD (pictures), Verilator 5, Yosys, KLayout, Python 3 with NumPy,
  ImageMagick (`magick`, for the README picture only), and the sky130A PDK
  with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the four-state and scan checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout scripts by stage |
| `scripts/` | the floorplan and scan check, the clock check |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
