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
budgets. Their function is the same. Release 1.2 gives each a metal revision,
`prx_m1` and `prx_eco_m1`, which replaces it in the chip with the same base
layers.

## Release 1.2

Release 1.2 corrects an erratum of release 1.1 in the metal layers alone, on
both revisions. A one-sample burst that starts while another burst is open,
with the core enabled, discards two bursts in one cycle, and release 1.1 adds
only 1 to DROP_COUNT[31:16] for the pair (both revisions; the interface
manual's section Metal revision gives the three forms in which it occurs).
Release 1.2 counts each discard, and its ID reads 0x5052_0011 (release 1.1:
0x5052_0001). Ingest flags the second discard in a spare flop and the
sequencer adds it a cycle later through a second spare flop. Everything else
is release 1.1's, base layers included.

Each revision gets a new level, made by one ECO stage (`eco/m1/`) from its
routed release 1.1 database: `prx_m1` from `prx` and `prx_eco_m1` from
`prx_eco`. Twelve spares carry the change, and only the masks mcon, met1,
via, met2, via2 and met3 are made again. The base layers and the masks li1,
via3, met4, via4 and met5 are release 1.1's: the stage stops when its start
differs from the committed digest of the taped-out layout, and the flat XOR
of each held mask between the new GDS and its start is empty. The RTL and
testbench changes are patches in `eco/m1/` that make applies to copies.

Run R5 is `make signoff` on a clean clone of commit 13cd397, which ended with
exit 2 in 99 minutes. Four sign-off runs at once took the machine's 47 GB of memory, and the kernel ended the run of `prx_m1` and one router process of `prx_eco`'s routing check. Both runs were made again on R5's build with the Makefile's command lines (record R5), and the Makefile now runs three at once. The four complete runs end:

    SIGNOFF PASS prx: 29 passed
    SIGNOFF PASS prx_eco: 30 passed
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen

Release 1.1's two levels are signed off again. **Release 1.2 is not signed off**: both new levels end `SIGNOFF OPEN` on one item, the frozen table's li1 layer, which stands in `signoff/pending` as a 'tool:' row. The item counts each new mcon contact as a change of li1, because the contact's via has a 0.17 um square on li1, although that square lies inside the cell pin's own li1. Every spare output that the change uses needs such a contact, so no change through the spares can pass the item on this kit. The ECO stage's held-mask check stands in for it: the flat XOR of li1 between each new GDS and its start is empty, as it is for via3, met4, via4 and met5, which the frozen table also passes. Every other check of sign-off, and every one of the project's own checks, passed on all four levels.

| Target | Limit (base / east-pin) | `prx_m1` | `prx_eco_m1` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF OPEN |
| Double discard counted twice, ID 0x5052_0011 | as the interface manual states | `test=double_discard` passes on the RTL and the final netlist | the same |
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles | 64,213 cycles |
| Setup, every mode and corner, extracted (estimate) | met | +0.598 ns | +0.599 ns |
| Hold and removal, every mode and corner, extracted (estimate) | met | +0.068 ns (hold; removal +0.091 ns) | +0.069 ns (hold; removal +0.091 ns) |
| Worst slack through the changed logic, func setup and hold | met | +0.730 ns setup, +0.144 ns hold | +0.730 ns setup, +0.144 ns hold |
| Clock insertion and skew, core_clk at ss (own check) | 3.5 ns, 0.6 ns | 3.356 ns latest, 3.155 ns mean, skew 0.395 ns | 3.356 ns latest, 3.157 ns mean, skew 0.395 ns |
| Base layers, pins, pin order, ports, outline, clock tree's cells | release 1.1's | frozen items pass (the two spare flops become sinks) | the same |
| Held masks li1, via3, met4, via4, met5 | release 1.1's | via3, met4, via4, met5 pass the frozen table; li1 open there ('tool:' row), flat XOR of li1 empty | the same |
| Masks made again | mcon, met1, via, met2, via2, met3 | those six | those six |
| Spares | the change through spares alone | 12 used, 586 left (tie cells aside) | the same 12, 586 left |
| Scan chains | 7 on core_clk balanced, 1 on pclk | 1,404 flops each, and 156; shift passes | the same |
| Equivalence, final netlist to the patched RTL | equivalent | equiv passes (all 9,984 registers' next states proved), rtl passes: 9,256 of 10,041 registers proved, the other 785 on 64 random runs of 20,000 cycles | the same |
| Line and branch coverage | 90% | 98.4%, 97.0% | 98.4%, 97.0% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 in control | 26 of 30, 18 of 20 in control |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes |
| Static IR drop | 2.5% per rail | 0.085% at 132.0 mW (estimate) | 0.085% at 132.0 mW (estimate) |

Every figure is from run R5 (commit 13cd397). The release 1.1 levels rebuilt
in R5 are R4's layouts (their digests match), and R5's figures for them are in
`runs/runs.rst`. Setup and hold rest on the SRAMs' typical-only views with
the corner derate and the hold margin, so they are estimates. Record R5 gives
the change, the three ways of routing it that were tried, the pre-runs that
set its buffers and gates, and the checks seen to fail.

Releases 1.1 (commit 181067d, run R4, `SIGNOFF PASS` on both revisions) and
1.0 (commit 657d689, run R2) can still be rebuilt with `make signoff` from
their commits.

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
the sign-off command, the patched testbench of metal revision 1 on the patched
RTL, synthesis, floorplan and placement with the floorplan and
scan check, equivalence of the placed netlist to the RTL, the early sign-off
run on the placed design, a four-state reset simulation and a scan shift
simulation through all eight chains. On a clean clone of commit 13cd397 with an
empty HOME it took 8.5 minutes on this machine.

`make signoff` builds all four levels from a clean checkout: the base to GDS
(about five minutes from the RTL), the payload-east revision from the base's
routed database (two minutes), both metal revisions from those (`make m1`,
about six minutes each, and `make m1-synth` for the patched RTL's netlist),
and the hand-off views of all four (`make views`). It then runs the
project's own checks on each final layout (clock insertion and skew,
floorplan and scan targets or the revision's pins and limits, four-state
reset, scan shift through every chain) and the whole sign-off command on the
four levels side by side, most of whose time goes to DRC. Each sign-off run
records its figures in `runs/signoff.csv`. Other targets: `make synth`,
`floorplan`, `place`, `cts`, `route`, `gds`, `eco`, `eco-check`, `m1`,
`m1-check-prx_m1`, `m1-check-prx_eco_m1`, `m1-tables` (the metal revisions'
tables of spares, changed nets, slack and masks, after `make signoff`),
`views`,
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
| `eco/` | the payload-east revision: its script on the base's routed database and its checks; `eco/m1/`, metal revision 1: its RTL and testbench patches, function list, ECO stage and digests of the taped-out layouts |
| `scripts/` | the floorplan and scan check, the clock check, the limits check of the revision, tables for the documents |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configurations and limits of both revisions and their metal revisions, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
