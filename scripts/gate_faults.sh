#!/usr/bin/env bash
# The SRAM wrappers' gate assertions on bad patches: each fault below edits one clock gate's enable
# in a copy of the speed grade's RTL, the locked bench runs one short test on that copy in
# Verilator, and the fault counts as caught only when the run fails with the assertion that it is
# meant to break. The unbroken copy runs first and must pass. Every fault is run; the exit status
# is 1 when the control fails or any fault is missed.
#
# usage: scripts/gate_faults.sh WORK PATCHED_SOURCE_DIR CELL_MODEL_DIR SRAM_MODEL_DIR [PERIOD_NS]
set -u
work=$(realpath -m "$1")
source_dir=$(realpath "$2")
cell_models=$3
sram_models=$4
period_ns=${5:-10}
test_args="+test=small_k"
root=$(pwd)

# name # wrapper # enable line as patched # enable line with the fault (a sed replacement) # message
# that must fire
faults=(
  "port0_shut_512#prx_sram_512x32.sv#.enable      (we0),#.enable      (we0 \&\& addr0[0]),#port 0 accessed with its clock gate shut"
  "port0_open_512#prx_sram_512x32.sv#.enable      (we0),#.enable      (we0 || en1),#port 0's clock gate open with the port idle"
  "port1_shut_512#prx_sram_512x32.sv#.enable      (en1),#.enable      (en1 \&\& addr1[0]),#port 1 accessed with its clock gate shut"
  "port1_open_512#prx_sram_512x32.sv#.enable      (en1),#.enable      (1'b1),#port 1's clock gate open with the port idle"
  "port0_shut_256#prx_sram_256x32.sv#.enable      (we0),#.enable      (we0 \&\& addr0[0]),#port 0 accessed with its clock gate shut"
  "port0_open_256#prx_sram_256x32.sv#.enable      (we0),#.enable      (1'b1),#port 0's clock gate open with the port idle"
  "port1_shut_256#prx_sram_256x32.sv#.enable      (en1),#.enable      (en1 \&\& addr1[0]),#port 1 accessed with its clock gate shut"
  "port1_open_256#prx_sram_256x32.sv#.enable      (en1),#.enable      (en1 || we0),#port 1's clock gate open with the port idle"
)

# builds the bench on the RTL in $1 into $1/obj and runs it; the log is $1/run.log
run_bench() {
  local dir=$1
  local files=()
  for file in prx_sync prx_reset_sync prx_clock_gate prx_sram_512x32 prx_sram_256x32 prx_crc \
      prx_interleaver prx_siso prx_turbo prx_ingest prx_estimator prx_equalizer prx_soft_mapper \
      prx_tready_select prx_payload prx_sequencer prx_apb_regs prx; do
    # the payload patch of the speed grade alone adds prx_tready_select
    if [ "$file" = prx_tready_select ] && [ ! -f "$dir/rtl/$file.sv" ]; then
      continue
    fi
    files+=("$dir/rtl/$file.sv")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
    --x-assign unique --top-module prx_tb -o bench --Mdir "$dir/obj" -j 4 \
    "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    -v "$cell_models/primitives.v" -v "$cell_models/sky130_fd_sc_hd.v" \
    "${files[@]}" "$dir/tb/prx_tb.sv" > "$dir/build.log" 2>&1 || return 2
  (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $test_args +period_ns=$period_ns) > "$dir/run.log" 2>&1
}

rm -rf "$work"
mkdir -p "$work"
status=0

cp -r "$source_dir" "$work/control"
run_bench "$work/control"
code=$?
# the bench's last line, before the simulator's own report lines
if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$work/control/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  code=1
fi
if [ $code -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error' "$work/control/run.log"; then
  echo "gate faults: control: the unbroken RTL passes $test_args"
else
  echo "gate faults: control: the unbroken RTL does not pass $test_args (status $code), see $work/control"
  status=1
fi

for fault in "${faults[@]}"; do
  IFS='#' read -r name wrapper line broken message <<< "$fault"
  dir="$work/$name"
  cp -r "$source_dir" "$dir"
  target="$dir/rtl/$wrapper"
  count=$(grep -cF "$line" "$target")
  if [ "$count" -ne 1 ]; then
    echo "gate faults: $name: '$line' occurs $count times in $wrapper, not once"
    status=1
    continue
  fi
  sed -i "s/$(printf '%s' "$line" | sed 's/[][\.*^$/]/\\&/g')/$broken/" "$target"
  if cmp -s "$target" "$source_dir/rtl/$wrapper"; then
    echo "gate faults: $name: the edit changed nothing"
    status=1
    continue
  fi
  run_bench "$dir"
  code=$?
  if [ $code -eq 2 ]; then
    echo "gate faults: $name: the bench did not build, see $dir/build.log"
    status=1
  elif grep -qF "$message" "$dir/run.log"; then
    echo "gate faults: $name: caught, '$(grep -m1 -F "$message" "$dir/run.log" | sed 's/^ *//')'"
  else
    echo "gate faults: $name: MISSED, no '$message' in $dir/run.log (status $code)"
    status=1
  fi
done
exit $status
