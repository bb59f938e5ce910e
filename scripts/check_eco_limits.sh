#!/bin/sh
# The payload-east limits must be the locked limits with the two revision budgets and the goal on
# changed cells, and nothing else: the diff without line numbers must be exactly the one below.
# The goal's context is the last two lines of the locked limits, since the base and the compact
# end on different die-area lines. The revision's design description must be the base's with its
# own functional SDC.
set -eu
locked=${1:-signoff/prx.limits.toml}
copy=${2:-signoff/prx_eco.limits.toml}
design=${3:-design.json}
revision_design=${4:-signoff/prx_eco.design.json}
revision_sdc=${5:-constraints/prx_eco/func.sdc}

python3 - "$design" "$revision_design" "$revision_sdc" <<'PYTHON'
import json
import sys

base = json.load(open(sys.argv[1]))
revision = json.load(open(sys.argv[2]))
base["flow"]["sdc"] = [sys.argv[3]]
if base != revision:
    sys.exit(f"eco limits: {sys.argv[2]} is not {sys.argv[1]} with the revision's functional SDC")
print(f"eco limits: {sys.argv[2]} is {sys.argv[1]} with the revision's functional SDC")
PYTHON

budgets=$(cat <<'DIFF'
@@
 name = "smp_*"
 modes = ["func"]
-input_ns = [0.0, 5.0]
+input_ns = [0.0, 6.25]
 
 [[timing.port]]
 name = "m_axis_*"
 modes = ["func"]
-input_ns = [0.0, 5.0]
-output_ns = [0.0, 5.0]
+input_ns = [0.0, 6.8]
+output_ns = [0.0, 6.8]
 
 [[timing.port]]
@@
DIFF
)
ending=$(tail -n 2 "$locked" | sed 's/^/ /')
goal=$(cat <<'DIFF'
+
+# at most 3% of the base's standard cells added, removed, resized or moved
+[[goal]]
+figure = "changed_cells_share"
+value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
+max = 0.03
DIFF
)
expected=$(printf '%s\n%s\n%s' "$budgets" "$ending" "$goal")

actual=$(diff -U2 "$locked" "$copy" | tail -n +3 | sed 's/^@@ .* @@$/@@/') || true
if [ "$actual" != "$expected" ]; then
  echo "eco limits: $copy differs from $locked in more than the revision's budgets and goal:"
  diff -U2 "$locked" "$copy" || true
  exit 1
fi
echo "eco limits: $copy is $locked with the revision's budgets and goal"
