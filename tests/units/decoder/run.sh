#!/bin/sh
# builds the decoder unit bench with Verilator and runs every vector case;
# an argument other than 20 sets WINDOW_LENGTH and writes fresh vectors for
# it under the build folder
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=tests/units/decoder
window=${1:-20}
build=${DECODER_BUILD:-$root/build/decoder}/unit_w$window
vectors=$bench/vectors
cd "$root" || exit 1
mkdir -p "$build" || exit 1

if [ "$window" != 20 ]; then
  vectors=$build/vectors
  python3 $bench/make_vectors.py --window "$window" --folder "$vectors" > /dev/null || {
    echo "FAIL vector generation"
    exit 1
  }
fi

verilator --binary --timing -j 4 -Wno-fatal -Werror-USERFATAL -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_prx_turbo -GWINDOW_LENGTH="$window" -Mdir "$build/obj" \
  $bench/sky130_fd_sc_hd__sdlclkp_2.sv rtl/prx_clock_gate.sv rtl/prx_crc.sv \
  rtl/prx_interleaver.sv rtl/prx_siso.sv rtl/prx_turbo.sv \
  $bench/tb_memory.sv $bench/tb_prx_turbo.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build"
  exit 1
}

verilator --binary --timing -j 4 -Wno-fatal -Werror-USERFATAL -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_prx_interleaver -GWINDOW_LENGTH="$window" -Mdir "$build/interleaver" \
  rtl/prx_interleaver.sv $bench/tb_prx_interleaver.sv > "$build/interleaver.log" 2>&1 || {
  cat "$build/interleaver.log"
  echo "FAIL interleaver build"
  exit 1
}

failed=0
count=1
if timeout 300 "$build/interleaver/Vtb_prx_interleaver" > "$build/interleaver_run.log" 2>&1; then
  grep '^PASS' "$build/interleaver_run.log"
else
  grep -E 'MISMATCH|FAIL|Fatal' "$build/interleaver_run.log"
  failed=$((failed + 1))
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_prx_crc -Mdir "$build/crc" \
  rtl/prx_crc.sv $bench/tb_prx_crc.sv > "$build/crc.log" 2>&1 || {
  cat "$build/crc.log"
  echo "FAIL crc build"
  exit 1
}

count=$((count + 1))
if timeout 300 "$build/crc/Vtb_prx_crc" > "$build/crc_run.log" 2>&1; then
  grep '^PASS' "$build/crc_run.log"
else
  grep -E 'MISMATCH|FAIL|Fatal' "$build/crc_run.log"
  failed=$((failed + 1))
fi

cases=$vectors/cases.txt
[ -s "$cases" ] || { echo "FAIL no case list $cases"; exit 1; }
for name in $(grep -v '^//' "$cases"); do
  count=$((count + 1))
  timeout 300 "$build/obj/Vtb_prx_turbo" +case=$vectors/$name || failed=$((failed + 1))
done

# the four half-iterations of each block back to back, without reset
for list in $vectors/k*.list; do
  [ -s "$list" ] || continue
  count=$((count + 1))
  timeout 300 "$build/obj/Vtb_prx_turbo" +sequence=$list || failed=$((failed + 1))
done

echo "decoder unit bench, WINDOW_LENGTH $window: $count runs, $failed failed"
[ "$failed" -eq 0 ] && [ "$count" -gt 0 ]
