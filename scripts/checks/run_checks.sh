#!/usr/bin/env bash
# Target checks of one level
set -u -o pipefail
cd "$(dirname "$0")/../.."
source scripts/checks/lib.sh

level=${1:-}
if [ "$level" != slice ] && [ "$level" != top ]; then
  echo "usage: run_checks.sh slice|top [DATABASE]"
  exit 2
fi
database=${2:-build/mtr_$level/results/asap7/mtr_$level/base/6_final.odb}
logs=build/checks/$level
echo "Checking mtr_$level targets on $database"

# Read the flow's Liberty for both corners
slow_libs=$(flow_setting "$level" SLOW_LIB_FILES)
fast_libs=$(flow_setting "$level" FAST_LIB_FILES)
rc_script=$(flow_setting "$level" SET_RC_TCL)

passed=0
failed=0
tally() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}
check() {
  local name=$1
  tally run_check "$logs/$name.log" "$name" env CHECK_LEVEL="$level" CHECK_DB="$database" \
    CHECK_SLOW_LIBS="$slow_libs" CHECK_FAST_LIBS="$fast_libs" CHECK_RC_TCL="$rc_script" \
    "${OPENROAD[@]}" "scripts/checks/$name.tcl"
}

# Cells
check slvt_share
check hold_buffers

# Floorplan
if [ "$level" = slice ]; then
  check utilization
else
  check keepout
  check channels
fi
check pin_edges

# Clock tree
check clock_transition

# Static drop, from the sign-off reports
if [ "$level" = slice ]; then
  tally run_check "$logs/ir.log" ir_slice python3 scripts/checks/ir_split.py --level slice
else
  tally run_check "$logs/ir.log" "ir_top ir_total" python3 scripts/checks/ir_split.py --level top
fi

echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
