#!/usr/bin/env bash
# Flat timing sessions
set -u -o pipefail

out=$1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt
threads=${TIMING_THREADS:-4}

# Write a placed database as netlist and estimated parasitics
if [ -n "${TIMING_PLACED_DATABASE:-}" ]; then
  placed="$out/placed"
  mkdir -p "$placed"
  echo "Writing $TIMING_PLACED_DATABASE as netlist and estimated parasitics"
  cat > "$placed/write.tcl" <<'EOF'
suppress_message STA 1212
foreach library $::env(TIMING_LIBERTY_SS) {
  read_liberty $library
}
read_db $::env(TIMING_PLACED_DATABASE)
source $::env(TIMING_SET_RC)
estimate_parasitics -placement -spef_file $::env(PLACED)/$::env(TIMING_TOP).spef

# Leave out cells without signal pins, as the final netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED)/$::env(TIMING_TOP).v
EOF
  if ! PLACED="$placed" openroad -exit -no_splash -threads "$threads" "$placed/write.tcl" > "$placed/write.log" 2>&1; then
    tail -n 5 "$placed/write.log"
    echo "flat_timing: cannot write the placed database"
    exit 1
  fi
fi

# Name the block instances as the top netlist does
if [ -z "${TIMING_BLOCK_SPEF:-}" ] && [ -n "${TIMING_BLOCKS:-}" ]; then
  top_netlist=${TIMING_NETLISTS%% *}
  if [ ! -f "$top_netlist" ]; then
    echo "flat_timing: $top_netlist does not exist"
    exit 1
  fi
  for block in $TIMING_BLOCKS; do
    module=${block%%:*}
    spef=${block#*:}
    instances=$(awk -v module="$module" '$1 == module { name = $2; sub(/^\\/, "", name); print name }' "$top_netlist")
    if [ -z "$instances" ]; then
      echo "flat_timing: $top_netlist has no instance of $module"
      exit 1
    fi
    echo "Found $(echo $instances | wc -w) instances of $module in $top_netlist"
    for instance in $instances; do
      TIMING_BLOCK_SPEF="${TIMING_BLOCK_SPEF:-} $instance $spef"
    done
  done
fi
export TIMING_BLOCK_SPEF=${TIMING_BLOCK_SPEF:-}

# Run one session per mode and corner
status=0
for mode in $TIMING_MODES; do
  for corner in $TIMING_CORNERS; do
    log="$out/${mode}_${corner}.log"
    echo "Timing $TIMING_TOP flat in mode $mode at $corner, log $log"
    TIMING_MODE=$mode TIMING_CORNER=$corner \
      sta -no_splash -exit -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1
    session=$?
    line=$(grep '^flat_timing ' "$log")
    if [ $session -ne 0 ] || [ "$(grep -c '^flat_timing ' "$log")" -ne 1 ]; then
      grep -m 3 -E '^Error' "$log"
      line="flat_timing top=$TIMING_TOP mode=$mode corner=$corner did not run (exit $session) FAIL"
    fi
    echo "$line" | tee -a "$out/summary.txt"
    case $line in
      *" PASS") ;;
      *) status=1 ;;
    esac
  done
done

echo "Summary in $out/summary.txt"
exit $status
