# Powellite-RX

Powellite-RX is a VDE-TER 16QAM burst receiver with iterative channel
re-estimation, built as one hard block (`prx`) for sky130hd at an 80 MHz core
clock. It takes 10-bit I/Q samples from timing recovery, estimates the channel
per 16-symbol segment, equalizes, decodes the rate-1/2 turbo code with one
sliding-window max-log-MAP SISO and re-estimates from soft symbols over up to
four passes. Payload leaves on a 32-bit AXI4-Stream port and control is APB4.
The block holds nine SRAM macros and 44,538 synthesized standard cells (run R17). The
chip places two copies, one per receive antenna.

![Routed layout](doc/images/prx_layout.png)

The picture is the routed base block of run R17 (`make readme-picture
README_STAGE=5_final`): the sample-buffer column on the west edge, the segment
memory beside it, the decoder's four memories in the south-east, the SISO in
the cross between them and the process-monitor keep-out in the north-east
corner.

Two revisions ship until the link-layer block's owner approves the new
floorplan: the base `prx`, whose payload pins are on the north edge, and the
payload-east revision `prx_eco`, made from the base's routed database by the
script in `eco/`, with the 51 payload pins on the east edge and tighter port
budgets. Their function is the same. Release 1.2 gives each a metal revision,
`prx_m1` and `prx_eco_m1`, with the double-discard count mended and its own
ID, then made on the spares in the metal layers alone. Release 1.3 adds a
compact derivative of release 1.2 for the next spin, at 60% starting utilization on a 5.104 mm2 die, in both pin forms:
`prx_compact` and `prx_compact_east`. Release 1.4 adds a 100 MHz speed grade
of release 1.2 on the base's die, also in both pin forms: `prx_fast` and
`prx_fast_east`. Release 1.5 brings the grade's power within the base's by
gating each SRAM macro's clock pins with its ports' enables, and release 1.6
does the same for both compact forms. Release 1.7 lays out all eight levels
again with two mends: each domain's indicator of the other domain's reset now
passes a synchronizer of its own clock before it reaches any logic, and the
SRAM macros' setup checks keep the clock's setup uncertainty. Since the mends
change every level's base layers, both metal revisions are laid out in full
from their patched RTL; each places its own pins within its pin form's
edges, so their positions differ from `prx`'s and `prx_eco`'s. The metal-only
ECO of release 1.2 (`eco/m1/metal.mk` and the scripts it
names) stays in the tree outside the build and runs at commit 6c7ed8d.
Release 1.8 mends two checks that the new layouts of release 1.7 broke: every
route stage and east stage now judges and repairs slew on every net that
sign-off judges, the test inputs' trees included, and the compact's tree stage
holds each SRAM macro's clock gate beside its pin. Every route stage and east
stage then ends with a setup repair on its extracted routed wires wherever an
endpoint lies under 0.1 ns, which closed the payload-east form of metal
revision 1. Release 1.9 gives the SRAM macros' clock pins a setup
uncertainty beside their hold margin in every SDC, as the kit's rule asks,
and adds a bench of core resets while the estimator works; the layouts'
sign-off figures are release 1.8's.

Each release's account, with its run and its figures against the targets, is
in the [release notes](doc/release_notes.rst), newest first. The
[integration notes](doc/integration.rst) give the block's connections,
clocks, port budgets, revisions and hand-off views for the chip's integration,
and the full list of make targets.

## Targets and results

The base `prx` against its targets:

| Target | Limit (base / east-pin) | `prx` |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles |
| Setup, every mode and corner, extracted (estimate) | met | +0.461 ns |
| Hold and removal, every mode and corner, extracted (estimate) | met | +0.063 ns (hold; removal +0.038 ns) |
| SRAM macros, worst input setup at ss and input hold at ff, with the setup uncertainty (estimate) | met | +3.523 ns, +0.065 ns |
| Sample input delay | 5.0 / 6.25 ns | met |
| Payload output delay, `m_axis_tready` input | 5.0 / 6.8 ns | met, worst output +4.408 ns |
| APB input and output delay, `irq` | 9.0 ns | met |
| Clock insertion, core_clk at ss (own check) | 3.5 ns | 3.477 ns latest, 3.262 ns mean |
| Clock skew, core_clk at ss (own check) | 0.6 ns | 0.397 ns |
| Starting utilization, whole core | 46% | 46.02% |
| Outline, frozen at RTL freeze | 3,065.44 x 2,189.60 um | as frozen |
| Keep-out, north-east | a fifth of the width | 613 um square, no cells, no routing below met5 |
| Routing layers | met1 to met4 signals, met5 grid | router violations 0 |
| Static IR drop | 2.5% per rail | 0.081% on VDD, 0.085% on VSS, at 131.6 mW (estimate) |
| Spare cells | about 1%, a group within 150 um of every control register, none in the band | 45 groups, 630 cells (1.00%), farthest control register 120.6 um |
| Decap cells | derived against the area outside the band, none beside an and2_0 | 6.9 nF, 177,368 cells over 2.09 mm2, droop bound 132 mV, none beside the 321 and2_0 and conb_1 cells |
| SRAM corner derate | from the kit's data | 2.03 late on delays and setup checks, 0.63 early on delays, 0.106 ns hold margin on the clock pins, whose setup checks keep core_clk's 0.375 ns |
| Scan chains | 7 on core_clk balanced, 1 on pclk | 1,404 to 1,405 flops, and 160; shift passes |
| Equivalence, final netlist to RTL | equivalent | equiv passes (full proof), rtl passes: 30,379 of 30,755 compare points proved, the other 376 on 20,000 random cycles |
| Line and branch coverage | 90% | 98.3%, 96.9% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 |
| DRC and LVS | clean | 0 violations, LVS passes |
| Hand-off views | GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC | built and read back |

Every figure is from run R17 (commit c863dc8), `make signoff` on a clean
clone; run R18 (release 1.9) gave the same sign-off figures and clock check
on every level, and made no new tables or pictures. Run R17's figures come from sign-off's report and timing tables, and the project's clock,
floorplan, spare and decap checks. The worst SRAM figures are the macro input
pins' worst checks in sign-off's timing tables. Setup and hold figures, the
SRAM figures and the power rest on the SRAMs' typical-only timing views with
the corner derate and the hold margin, so they are estimates. The release
notes give the figures of every release's run.

## Levels

| Level | Release | Sign-off in run R18 (commit de021a6) | `power_mw` | `setup_slack_ns` | `hold_slack_ns` | core_clk latest; skew at ss (ns, own check) |
|---|---|---|---|---|---|---|
| `prx` | 1.9 (1.1's function) | SIGNOFF PASS | 131.59 | 0.4610 | 0.0383 | 3.477; 0.397 |
| `prx_eco` | 1.9 (1.1's function) | SIGNOFF PASS | 131.60 | 0.4610 | 0.0383 | 3.477; 0.397 |
| `prx_m1` | 1.9 (1.2's function) | SIGNOFF PASS | 132.67 | 0.3282 | 0.0731 | 3.298; 0.466 |
| `prx_eco_m1` | 1.9 (1.2's function) | SIGNOFF PASS | 132.68 | 0.0381 | 0.0730 | 3.298; 0.466 |
| `prx_compact` | 1.9 (1.6's) | SIGNOFF PASS | 105.14 | 0.3665 | 0.0892 | 2.996; 0.432 |
| `prx_compact_east` | 1.9 (1.6's) | SIGNOFF PASS | 105.16 | 0.3626 | 0.0892 | 3.001; 0.433 |
| `prx_fast` | 1.9 (1.5's) | SIGNOFF PASS | 116.44 | 0.3425 | 0.0796 | 2.906; 0.408 |
| `prx_fast_east` | 1.9 (1.5's) | SIGNOFF PASS | 116.42 | 0.2364 | 0.0795 | 2.906; 0.408 |

The sign-off state is that of run R18 (record R18). Power (mW at tt over the
workload, an estimate) and slacks (ns, every mode and corner) are sign-off's
figures in `runs/signoff.csv`, which run R18 wrote equal to run R17's in
every row; the clock figures are the project's own check in run R18, equal
to run R17's. All eight levels end `SIGNOFF PASS`, and every project check passes
on all eight. The integration notes' section
Layout figures gives every level's clock, power, IR drop, decap, spare and
east-change figures from the same run (`make handoff-figures`).

Weaknesses that the runs show:

- The metal revisions place their own pins within their pin forms' edges:
  171 of `prx_m1`'s 187 pins and 120 of `prx_eco_m1`'s stand elsewhere than
  in `prx` and `prx_eco` (run R17), so a top routes to each level's own
  abstract. With `prx`'s pins, `prx_m1`'s tree reached 3.843 ns against the
  3.5 ns target (run R15).
- `prx`'s latest `core_clk` insertion is 3.477 ns, 23 ps inside the 3.5 ns
  target (run R17).
- `prx_eco_m1` meets setup by 38 ps at ss (`m_axis_tready` to
  `u_payload.m_axis_tdata[27]`, run R17), where the layout's own timing
  reads +0.104 ns: sign-off's extraction gives the TREADY input buffer's net
  103 fF against the layout's 84 fF, and its data path arrives 136 ps later
  and its capture clock 67 ps later. The setup repair on routed wires works
  to a 0.1 ns margin for that reason; the difference in the extractions was
  not traced further.
- The routed repair sizes drivers up and routes their nets again without
  judging them a second time; sign-off's electrical item is the judge, and
  passed on every level.
- Power, IR drop and the SRAM timing rest on the macros' typical-only views.
- The kit's SRAM model reports a write and a read of one address in the same
  cycle, which the macro answers with undefined data: 324 times in the
  testbench's `small_k` run and 3,312 times in the estimator reset bench,
  never at K = 3,072 (record M5). The expected beats still match; the unit and
  memory were not traced.
- A lost reset of the estimator's last residual valid flag
  (`residual_valid5`) changes no output in the estimator reset bench; by the
  RTL as read, `start` clears the pool at the edge at which the flag clears,
  which was not proved (record M5).

Release 1.7 (commit 20e689e, run R13), 1.6 (6c7ed8d, run R10), 1.5 (91e7c48),
1.2 (13cd397), 1.1 (181067d) and 1.0 (657d689) can still be rebuilt with
`make signoff` from their commits.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-tests, the unit benches (among them the bench of the
reset-domain crossings), the bench of core resets while the estimator works
(`make estimator-reset`, record M5), the testbench with coverage and mutants, the
testbench of metal revision 1 on its patched RTL, the placement, floorplan
check and early sign-off run of the base, the compact derivative and the speed
grade, equivalence of the base's placed netlist to the RTL, the equality of
the grade's payload unit to release 1.2's, and the four-state reset and scan
shift simulations.

`make signoff` builds all eight levels from a clean checkout, with the
project's own checks on each final layout, the whole sign-off command on each
level and the hand-off views of all eight. Each sign-off run records its
figures in `runs/signoff.csv`. Run R18 took 231 minutes, beside a CI run for part of it (record R18), and run R17 took 131 minutes, sharing the machine with a CI run and table builds for part of that time (run R15, alone, took 73); make records every job's time and peak memory in
`build/jobs.csv`, and `make job-table` tables them. `make views` writes
and reads back the hand-off views of the built levels (integration notes,
section Hand-off views). The integration notes' section Make targets describes
both commands in full and lists every other target.

## Tools

Tools needed on the machine:

- `signoff`, the sign-off command, which is the project's sign-off (only
  SIGNOFF PASS is signed off);
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- OpenROAD and OpenSTA (pictures, reading the views back, the SRAM path
  and hold endpoint tables), ngspice (the decap capacitance measurement only), Verilator 5,
  Yosys, KLayout, Python 3 with NumPy, ImageMagick (`magick`, for the pictures of the
  README and the release notes only), and the sky130A PDK with `sky130_fd_sc_hd` and
  `sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the four-state and scan checks |
| `constraints/` | SDC by mode (`func`, `shift`), the payload-east revision's in `prx_eco/`, the speed grade's forms' in `prx_fast/` and `prx_fast_east/` |
| `flow/` | the layout scripts by stage, and the hand-off views; `flow/compact/`, the compact derivative's floorplan, tree stage and make include; `flow/fast/`, the speed grade's make include and its RTL patch |
| `eco/` | the payload-east revision: its script on the base's routed database and its checks; `eco/m1/`, metal revision 1: its RTL and testbench patches and make include, and release 1.2's metal-only ECO (function list, stage scripts, digests), which the build no longer runs |
| `scripts/` | the floorplan and scan check, the clock check, the limits check of the revision, the speed grade's pin, TREADY-cone and class reports, tables for the documents |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configurations and limits of both revisions, their metal revisions, both compact forms and both speed grade forms, open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and their records |
