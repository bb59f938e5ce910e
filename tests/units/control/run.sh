#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/control/units
mkdir -p "$build"

run_bench() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    --Mdir "$build/$top" -o "$top" "$@" >"$build/$top.build.log" 2>&1 || {
    echo "$top: build failed, see $build/$top.build.log"
    return 1
  }
  timeout 300 "$build/$top/$top" >"$build/$top.log" 2>&1 || true
  grep -E 'BENCH|case:' "$build/$top.log"
  ! grep -q 'BENCH FAIL' "$build/$top.log" && grep -E 'BENCH' "$build/$top.log" | tail -n 1 | grep -qx 'BENCH PASS'
}

status=0
run_bench control_tb tests/units/control/control_tb.sv rtl/prx_apb_regs.sv rtl/prx_sequencer.sv \
  rtl/prx_sync.sv rtl/prx_reset_sync.sv || status=1
run_bench payload_tb tests/units/control/payload_tb.sv rtl/prx_payload.sv rtl/prx_crc.sv || status=1
run_bench reset_crossing_tb tests/units/control/reset_crossing_tb.sv rtl/prx_apb_regs.sv rtl/prx_sequencer.sv \
  rtl/prx_sync.sv rtl/prx_reset_sync.sv || status=1
exit $status
