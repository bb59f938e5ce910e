#!/bin/sh
# Each unit that a patch changes, against the same unit of the reference RTL, register by
# register: the reference unit is written as a reference by gatesyn, the patched unit is
# synthesized alone by gatesyn with every register kept under its name (tools/unit_synth.tcl), and eqcheck proves the
# two equal with every register paired by name, from any start state. Only exit 0 of every unit
# passes.
#
# usage: tools/unit_equiv.sh WORK REFERENCE_RTL_DIR PATCHED_RTL_DIR PATCH...
set -eu
work=$(realpath -m "$1")
reference_dir=$(realpath "$2")
patched_dir=$(realpath "$3")
shift 3
[ $# -gt 0 ] || { echo "unit equiv: no patches" ; exit 1 ; }
rm -rf "$work"
mkdir -p "$work"

cell_libraries="--lib $LIB_SLOW"
libraries="'$(realpath "$LIB_SLOW")'"
for lib in $SRAM_LIBS; do
  cell_libraries="$cell_libraries --lib $lib"
  libraries="$libraries, '$(realpath "$lib")'"
done

# the units that the patches change; a file that a patch creates has no unit in the reference
units=$(awk '/^--- / { created = ($2 == "/dev/null") }
  /^\+\+\+ b\/rtl\/prx_[a-z_0-9]*\.sv/ && !created { name = $2; sub(/^b\/rtl\//, "", name); sub(/\.sv$/, "", name); print name }' "$@" | sort -u)
[ -n "$units" ] || { echo "unit equiv: the patches change no unit of rtl/" ; exit 1 ; }
status=0
for unit in $units; do
  mkdir -p "$work/$unit/golden" "$work/$unit/candidate"
  gatesyn ref --top "$unit" $cell_libraries -o "$work/$unit/golden/ref.v" \
    --findings "$work/$unit/golden/ref.findings" "$reference_dir"/*.sv > "$work/$unit/golden/ref.log" 2>&1 ||
    { echo "unit equiv: $unit: no reference of release 1.2's RTL, see $work/$unit/golden/ref.log" ; status=1 ; continue ; }
  gatesyn tools/unit_synth.tcl "$unit" "$work/$unit/candidate" "$patched_dir"/*.sv > "$work/$unit/candidate/synth.log" 2>&1 ||
    { echo "unit equiv: $unit: the patched RTL did not synthesize, see $work/$unit/candidate/synth.log" ; status=1 ; continue ; }
  clock=$(sed -n 's/^ *input *logic *\(clk\|core_clk\) *,*$/\1/p' "$reference_dir/$unit.sv" | head -1)
  [ -n "$clock" ] || { echo "unit equiv: $unit has no clock input named clk" ; status=1 ; continue ; }
  cat > "$work/$unit/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/net.v', 'golden/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$libraries]
registers: paired
coarse_cells: true
hints: ['$work/$unit/candidate/stages']
clock: ['$clock']
budget_wall_s: 600
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  if (cd "$work/$unit" && eqcheck --config job.yaml > eqcheck.out 2>&1); then
    echo "unit equiv: $unit: equal to release 1.2's RTL, register by register ($(tail -1 "$work/$unit/eqcheck.out"))"
  else
    code=$?
    echo "unit equiv: $unit: NOT proved equal (exit $code), see $work/$unit/eqcheck.out"
    tail -5 "$work/$unit/eqcheck.out"
    status=1
  fi
done
exit $status
