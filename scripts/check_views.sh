#!/bin/bash
set -u
mkdir -p "$VIEWS_DIR/work" "$VIEWS_DIR/logs"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
status=0

# tool, part, corner or nothing
start() {
  local log="$VIEWS_DIR/logs/check_$2${3:+_$3}.log"
  if [ "$1" = openroad ]; then
    CHECK_PART=$2 CHECK_CORNER=${3:-} openroad -no_splash -exit -threads 1 scripts/check_views.tcl > "$log" 2>&1 &
  else
    CHECK_PART=$2 CHECK_CORNER=${3:-} sta -no_splash -exit scripts/check_views.tcl > "$log" 2>&1 &
  fi
  pids+=("$!")
  logs+=("$log")
}
finish() {
  local i
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    local code=$?
    grep -E '^(ok|FAIL) ' "${logs[$i]}"
    if [ $code -ne 0 ]; then
      echo "FAIL  exit $code, see ${logs[$i]}"
      tail -5 "${logs[$i]}" | sed 's/^/      /'
      status=1
    fi
  done
  pids=()
  logs=()
}
pids=()
logs=()
start openroad lef
start openroad pwr_netlist
start sta liberty
finish
for corner in $corners; do
  start sta timing "$corner"
done
finish
for corner in $corners; do
  start sta shift "$corner"
done
finish

# the same signal ports in the abstract, the timing models and the netlist
for other in liberty timing; do
  if cmp -s "$VIEWS_DIR/work/ports.lef" "$VIEWS_DIR/work/ports.$other"; then
    echo "ok    ports: the LEF and the $other view have the same $(wc -l < "$VIEWS_DIR/work/ports.lef") signal ports"
  else
    echo "FAIL  ports: the LEF and the $other view differ in their signal ports"
    status=1
  fi
done
for lib in "$VIEWS_DIR/$VIEWS_NAME"_*.lib; do
  if grep -q '^  comment : ".*are an estimate";' "$lib"; then
    echo "ok    liberty: $(basename "$lib") says that its arcs through the SRAMs are an estimate"
  else
    echo "FAIL  liberty: $(basename "$lib") does not say that its arcs through the SRAMs are an estimate"
    status=1
  fi
done
for file in "$VIEWS_DIR/$VIEWS_NAME"*.{gds,lef,v,lib,spef,sdc}; do
  printf '%-6s %s\n' "$(du -h --apparent-size "$file" | cut -f1)" "$(basename "$file")"
done
exit $status
