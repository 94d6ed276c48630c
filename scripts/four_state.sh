#!/usr/bin/env bash
# Four-state simulation of mtr_top after reset
#
# Usage: scripts/four_state.sh [+undriven=INPUT]
# With +undriven=core_rst_n the reset never acts and the run must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
command -v iverilog >/dev/null || { echo "four_state: FAIL, iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "four_state: FAIL, vvp not found"; exit 1; }
[ -f design.json ] || { echo "four_state: FAIL, design.json not found"; exit 1; }
mkdir -p "$out"

echo "four_state: preparing models in $out"
bash scripts/sim_models.sh "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "four_state: compiling with Icarus"
iverilog -g2012 -gsupported-assertions -o "$out/sim" -s mtr_four_state_tb tb/mtr_four_state_tb.sv $rtl \
  macros/fakeram7_128x64.sv "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" \
  "$out/seq_cells.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "four_state: FAIL, compile error"; exit 1; }

echo "four_state: running $*"
timeout 600 vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -q "^four_state: PASS" "$out/run.log" || { echo "four_state: FAIL"; exit 1; }
