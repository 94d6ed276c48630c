#!/usr/bin/env bash
# Scan shift simulation of a level's netlist
#
# Usage: scripts/scan_shift.sh slice|top [--stage place|final] [--simulator icarus|verilator]
#                              [--netlist FILE] [--out DIR] [--break]
# With --break the run makes a copy of the netlist with one chain broken and
# passes only if the scan shift fails on that chain.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh slice|top [options]}
shift
stage=final
simulator=
netlist=
out=
broken=0
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --break) broken=1; shift ;;
    *) echo "scan_shift: FAIL, unknown option $1"; exit 1 ;;
  esac
done
case $level in
  slice) module=mtr_slice; rtl=designs/mtr_slice.json; simulator=${simulator:-icarus} ;;
  top) module=mtr_top; rtl=design.json; simulator=${simulator:-verilator} ;;
  *) echo "scan_shift: FAIL, level must be slice or top"; exit 1 ;;
esac
case $stage in
  place|final) ;;
  *) echo "scan_shift: FAIL, stage must be place or final"; exit 1 ;;
esac
case $simulator in
  icarus) simulator_tools="iverilog vvp" ;;
  verilator) simulator_tools=verilator ;;
  *) echo "scan_shift: FAIL, simulator must be icarus or verilator"; exit 1 ;;
esac
suffix=
[ $broken -eq 0 ] || suffix=_bad
out=${out:-build/scan/${level}_${stage}${suffix}}
start=$SECONDS

# Check the tools
tools="python3 timeout $simulator_tools"
[ "$stage" = final ] || tools="$tools openroad"
for tool in $tools; do
  command -v "$tool" >/dev/null || { echo "scan_shift: FAIL, $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "scan_shift: FAIL, FLOW_HOME is not set"; exit 1; }
case $out in
  build/scan/*) ;;
  *) echo "scan_shift: FAIL, the run folder must be under build/scan"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out/netlist"

# Take a level's final netlist, or write the placed one from its database
level_netlist() {
  local name=$1
  local results=build/$name/results/asap7/$name/base
  if [ "$stage" = final ]; then
    [ -f "$results/6_final.v" ] || { echo "scan_shift: FAIL, $results/6_final.v not found" >&2; return 1; }
    echo "$results/6_final.v"
    return
  fi
  [ -f "$results/3_place.odb" ] || { echo "scan_shift: FAIL, $results/3_place.odb not found" >&2; return 1; }
  printf 'read_db %s\nwrite_verilog %s\n' "$results/3_place.odb" "$out/netlist/$name.v" > "$out/netlist/write_$name.tcl"
  openroad -exit -no_splash -threads 1 "$out/netlist/write_$name.tcl" > "$out/netlist/write_$name.log" 2>&1 \
    || { tail -5 "$out/netlist/write_$name.log" >&2; echo "scan_shift: FAIL, could not write $name from $results/3_place.odb" >&2; return 1; }
  [ -s "$out/netlist/$name.v" ] || { echo "scan_shift: FAIL, openroad wrote no netlist for $name" >&2; return 1; }
  echo "$out/netlist/$name.v"
}

# Find the netlists
echo "scan_shift: $level at stage $stage with $simulator in $out"
block=
if [ "$level" = top ]; then
  block=$(level_netlist mtr_slice)
fi
netlist=${netlist:-$(level_netlist "$module")}
[ -f "$netlist" ] || { echo "scan_shift: FAIL, $netlist not found"; exit 1; }
echo "scan_shift: netlist $netlist${block:+, slice netlist $block}"

# Prepare the cell and SRAM models
bash scripts/sim_models.sh "$out/models"
python3 tests/scan/cell_models.py "$out/models"
models=("$out/models/cells_scan.v" "$out/models/fakeram_256x128.v" "$out/models/fakeram_256x64.v" macros/fakeram7_128x64.sv)

# Break one chain in a copy and require the run on it to fail
if [ $broken -eq 1 ]; then
  copy=$out/netlist/${module}_broken.v
  python3 tests/cases/scan_break.py "$level" "$netlist" ${block:+--block "$block"} --models "${models[@]}" --out "$copy" \
    | tee "$out/break.log"
  victim=$(sed -n 's/^scan_break: chain \([0-9]*\) .*/\1/p' "$out/break.log" | head -1)
  [ -n "$victim" ] || { echo "scan_shift: FAIL, no chain was broken"; exit 1; }
  status=0
  bash "$0" "$level" --stage "$stage" --simulator "$simulator" --netlist "$copy" --out "$out/run" > "$out/run.log" 2>&1 || status=$?
  sed -n '/^chain /,/^scan_shift: [0-9]* passed/p' "$out/run.log"
  # Require the failure on the broken chain alone, from the trace and from the shift
  others=$(awk -v victim="$victim" '$1 ~ /^[0-9]+$/ && $1 != victim && $NF != "PASS"' "$out/run.log" | wc -l)
  if [ $status -ne 0 ] \
     && awk -v victim="$victim" '$1 == victim && $NF == "FAIL" && $6 ~ /^[0-9]+$/ && $6 > 0 {found = 1} END {exit !found}' "$out/run.log" \
     && grep -Eq "^ +chain $victim: starts at" "$out/run.log" && [ "$others" -eq 0 ]; then
    echo "scan_shift: broken chain $victim failed as expected ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "scan_shift: FAIL, the broken chain $victim was not caught (exit $status, $others other chains failing)"
  exit 1
fi

# Trace the chains through their SI pins
set +e
python3 tests/scan/scan_chains.py "$level" "$netlist" ${block:+--block "$block"} --models "${models[@]}" \
  --rtl "$rtl" --out "$out" | tee "$out/trace.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -le 1 ] && [ -f "$out/scan_chains.svh" ] || { echo "scan_shift: FAIL, the chain trace did not run"; exit 1; }
trace_time=$((SECONDS - start))

# Compile and shift
sources=(tests/scan/scan_tb.sv "$out/scan_dut.sv" "${models[@]}" ${block:+"$block"} "$netlist")
echo "scan_shift: compiling with $simulator"
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o "$out/sim" -s scan_tb -I "$out" "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "scan_shift: FAIL, compile error"; exit 1; }
  run=(vvp -n "$out/sim")
else
  verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -I"$out" "${sources[@]}" \
    > "$out/compile.log" 2>&1 || { grep -m 20 %Error "$out/compile.log"; echo "scan_shift: FAIL, compile error"; exit 1; }
  run=("$out/obj/Vscan_tb")
fi
compile_time=$((SECONDS - start - trace_time))
echo "scan_shift: shifting"
timeout 1200 "${run[@]}" | tee "$out/shift.log" || { echo "scan_shift: FAIL, the simulation stopped with an error or timed out"; exit 1; }
shift_time=$((SECONDS - start - trace_time - compile_time))

# Report each chain
echo "scan_shift: trace $trace_time s, compile $compile_time s, shift $shift_time s"
set +e
python3 tests/scan/scan_report.py "$out/chains.json" "$out/shift.log" | tee "$out/report.log"
report=${PIPESTATUS[0]}
set -e
[ "$report" -eq 0 ] && [ "$status" -eq 0 ] || { echo "scan_shift: FAIL, $level $stage ($((SECONDS - start)) s)"; exit 1; }
echo "scan_shift: PASS, $level $stage ($((SECONDS - start)) s)"
