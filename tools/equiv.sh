#!/bin/sh
set -eu
synth_netlist=$1
layout_netlist=$2
shift 2
work=$(realpath -m "$RESULTS_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

cell_libraries="--lib $LIB_SLOW"
libraries="'$LIB_SLOW'"
for lib in $SRAM_LIBS; do
  cell_libraries="$cell_libraries --lib $lib"
  libraries="$libraries, '$(realpath "$lib")'"
done

# rtl against the synthesis netlist, guided by the synthesis stages
gatesyn ref --top prx --threads "$THREADS" $cell_libraries \
  -o "$work/rtl/in/ref.v" --findings "$work/rtl/ref.findings" "$@" > "$work/rtl/ref.log" 2>&1
cp "$synth_netlist" "$work/rtl/in/net.v"

# reads past the end of the SISO's 20-row stores are x in the RTL, so x is taken as any value
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'prx'
verilog_design2_top: 'prx'
liberty_files: [$libraries]
mode: replace
reset: {core_rst_n: 0, presetn: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'pclk']
control_rule: off
hints: ['$(realpath "$SYNTH_DIR")/stages']
budget_wall_s: 1200
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# synthesis netlist against the layout's, register by register, with scan shifting off
cp "$synth_netlist" "$work/layout/in/synth.v"
cp "$layout_netlist" "$work/layout/in/layout.v"
cat > "$work/layout/job.yaml" <<JOB
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: 'prx'
verilog_design2_top: 'prx'
liberty_files: [$libraries]
registers: paired
clock: ['core_clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 600
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work/layout"
eqcheck --config job.yaml
cd "$work/rtl"
eqcheck --config job.yaml
