# Target check runner functions

CHECK_THREADS=${CHECK_THREADS:-4}
OPENROAD=(openroad -exit -no_splash -threads "$CHECK_THREADS")

# Print one list of the flow's settings for a level
flow_setting() {
  local level=$1 name=$2
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/mtr_$level/config.mk" \
    WORK_HOME="$PWD/build/checks/orfs" FLOW_VARIANT=base "print-$name" | sed -n "s/^$name: //p"
}

# Run one check script and print a verdict line for each name
# A script that ends without a line for a name could not run, and fails.
run_check() {
  local log=$1 names=$2
  shift 2
  mkdir -p "$(dirname "$log")"
  "$@" > "$log" 2>&1
  local status=$? failed=0 name line
  for name in $names; do
    line=$(grep -m 1 "^check $name: " "$log")
    if [ -z "$line" ]; then
      line="check $name: FAIL cannot run (exit $status, see $log)"
    fi
    echo "$line"
    [[ $line == "check $name: PASS "* ]] || failed=1
  done
  [ "$status" -eq 0 ] || failed=1
  return $failed
}
