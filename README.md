# Powellite-RX

Powellite-RX is a VDE-TER 16QAM burst receiver with iterative channel
re-estimation, built as one hard block (`prx`) for sky130hd at an 80 MHz core
clock. It takes 10-bit I/Q samples from timing recovery, estimates the channel
per 16-symbol segment, equalizes, decodes the rate-1/2 turbo code with one
sliding-window max-log-MAP SISO and re-estimates from soft symbols over up to
four passes. Payload leaves on a 32-bit AXI4-Stream port and control is APB4.
The block holds nine SRAM macros and about 44,000 standard cells. The chip
places two copies, one per receive antenna.

![Placed layout](doc/images/prx_layout.png)

The picture is the placed block from run P2 (`make readme-picture`): the
sample-buffer column on the west edge, the segment memory beside it, the
decoder's four memories in the south-east and the process-monitor keep-out in
the north-east corner.

## Targets and results

The block is **not signed off**. It has been taken through placement; the clock
tree, routing, GDS and the full sign-off run are still open. Every open item
stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst latency, last symbol to last beat | 72,000 cycles | 64,213 cycles | B2, bench workload |
| Setup at ss_100C_1v60, placed, ideal clocks | WNS >= -0.625 ns (5% of 12.5 ns) | +0.269 ns, TNS 0 | P2 |
| Hold at ff, placed, ideal clocks | >= 0 | +0.037 ns | P2 |
| Starting utilization, whole core | 46% | 46.02% | P2 |
| Outline | 1.4 : 1 | 3,077 x 2,198 um | P2 |
| Keep-out, north-east | a fifth of the width | 615 um square | P2 |
| Global-route overflow at placement | 0 | 0 | P2 |
| Static IR drop, placed estimate | 2.5% per rail | 0.17% VDD, 0.18% VSS | P2 |
| Scan chains | 7 on core_clk, balanced, 1 on pclk | 1,403 to 1,404 flops, and 156 | P2 |
| Equivalence, placed netlist to RTL | equivalent | equivalent | P2 |
| Line and branch coverage | 90% | 98.3% lines, 96.8% branches | M1 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30, 18 of 20 | M3 (open) |
| Clock insertion and skew | 3.5 ns and 0.6 ns | not yet measured | open |
| Setup and hold, routed, every mode and corner | met | not yet run | open |
| Sample input, payload output, APB budgets | 5.0, 5.0, 9.0 ns | constrained, not yet timed on a routed layout | open |
| East-pin revision | 6.25 / 6.8 ns, at most 3% cells changed | not started | open |

Runs are listed in `runs/runs.rst`, each with its commit.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-tests, the testbench with coverage and mutants through
the sign-off command, synthesis, floorplan and placement with the floorplan and
scan check, equivalence of the placed netlist to the RTL, the early sign-off
run on the placed design, a four-state reset simulation and a scan shift
simulation through all eight chains. It takes about 20 minutes.

Other targets: `make synth`, `floorplan`, `place`, `picture`, `readme-picture`,
`equiv`, `early`, `cases` (regenerates `tests/cases/` from the reference model).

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
