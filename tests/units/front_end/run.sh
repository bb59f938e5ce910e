#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/front_end
bench=$root/tests/units/front_end
cd "$root" || exit 1
mkdir -p "$build"

# vectors from the reference model
python3 "$bench/gen_vectors.py" "$build/vectors" || exit 1

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb -Mdir "$build/obj" -j 4 \
  rtl/prx_ingest.sv rtl/prx_estimator.sv rtl/prx_equalizer.sv \
  rtl/prx_soft_mapper.sv rtl/prx_clock_gate.sv \
  "$bench/sky130_fd_sc_hd__sdlclkp_2.sv" "$bench/front_end_memory.sv" \
  "$bench/front_end_tb.sv" > "$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  exit 1
}

failed=0

run() {
  name=$1
  shift
  timeout 120 "$build/obj/Vfront_end_tb" +vectors="$build/vectors" "$@" > "$build/$name.log" 2>&1
  if grep -q "BENCH FAIL" "$build/$name.log" || ! grep -q "BENCH PASS" "$build/$name.log"; then
    echo "FAIL $name"
    failed=1
  else
    echo "PASS $name"
  fi
  grep "^FIGURE" "$build/$name.log"
}

for case in clean_3072 noisy_3072 noisy_2048 short_40 framing; do
  run "$case" +case="$case"
done

# the estimator started 12 cycles late makes the equalizer stall
run noisy_3072_late +case=noisy_3072 +late=12

# bursts that wrap round the end of the sample buffer
run noisy_2048_wrap +case=noisy_2048 +wrap=1
run noisy_3072_wrap +case=noisy_3072 +wrap=1

# a corrupted expected word must be caught
timeout 120 "$build/obj/Vfront_end_tb" +vectors="$build/vectors" +case=short_40 +corrupt=1 > "$build/corrupt.log" 2>&1
if grep -q "BENCH FAIL" "$build/corrupt.log"; then
  echo "PASS corrupted vector rejected"
else
  echo "FAIL corrupted vector accepted"
  failed=1
fi

exit $failed
