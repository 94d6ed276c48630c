#!/usr/bin/env bash
# Testbench build and runs
#
# Usage: scripts/run_bench.sh [PLUSARGS ...]
# With no argument every plusargs entry of design.json is run. DESIGN names
# another design file with the same keys.
set -euo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=build/tb

command -v verilator >/dev/null || { echo "run_bench: verilator not found"; exit 1; }
[ -f "$design" ] || { echo "run_bench: $design not found"; exit 1; }
mkdir -p "$out"

echo "run_bench: preparing SRAM models in $out"
bash scripts/sim_models.sh "$out"

read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "files":
    print(" ".join(d["files"]))
elif key == "bench":
    print(" ".join(d["bench"]["files"]))
elif key == "period":
    print(d["clocks"][0]["period_ns"])
elif key == "plusargs":
    for entry in d["bench"]["plusargs"]:
        print(entry)
EOF
}

rtl=$(read_design files)
bench=$(read_design bench)
period=$(read_design period)
models="$out/fakeram_256x128.v $out/fakeram_256x64.v macros/fakeram7_128x64.sv $out/seq_cells.v"

# Build without the variable lifetime optimization
# Verilator 5.046 drops a store that comes before a call in the same loop body
# when that optimization is on, so the variable keeps its value from before the loop.
echo "run_bench: building with Verilator"
start=$(date +%s)
verilator --binary --timing -j 4 -fno-life --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Wno-ZERODLY -Wno-SPECIFYIGN -Irtl --top-module mtr_tb -Mdir "$out/obj" -o mtr_tb \
  $bench $rtl $models > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "run_bench: build failed"; exit 1; }
echo "run_bench: built in $(( $(date +%s) - start )) s"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design plusargs)
fi

# Each run starts from zeros, from ones and from a random state, since
# registers without a reset and the bench's own variables must not decide a
# result (signoff help function, gatesim, does the same on netlists).
starts=("zero:+verilator+rand+reset+0" "ones:+verilator+rand+reset+1" "random:+verilator+rand+reset+2 +verilator+seed+7")

failed=0
total=0
count=0
for base in "${runs[@]}"; do
  for start in "${starts[@]}"; do
    entry="$base ${start#*:}"
    count=$((count + 1))
    name="$(echo "$base" | sed 's/^+//; s/ +/,/g'),start=${start%%:*}"
    log="$out/$(echo "$name" | tr '=,' '__').log"
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/mtr_tb" $entry +period_ns="$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf 'run_bench: %-44s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    [ "$verdict" = PASS ] || grep -m 5 '^ERROR\|%Error' "$log" || true
  done
done

printf 'run_bench: %d runs, %d failed, %.1f s in all\n' "$count" "$failed" "$total"
[ "$failed" -eq 0 ]
