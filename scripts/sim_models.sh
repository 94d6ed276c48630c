#!/usr/bin/env bash
# Simulation copies of the kit models
#
# Usage: scripts/sim_models.sh OUT
# Writes OUT/fakeram_256x128.v, OUT/fakeram_256x64.v and OUT/seq_cells.v.
set -euo pipefail

out=${1:?usage: scripts/sim_models.sh OUT}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out"

# Correct the kit fakerams, whose writes OR into the old word, and drop their timing blocks
for ram in fakeram_256x128 fakeram_256x64; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^[[:space:]]*specify/,/endspecify/d' "$kit/$ram.v" > "$out/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v" || { echo "sim_models: FAIL, could not correct $ram"; exit 1; }
done

# Keep the clock-gate cell's model without its timing block, which Icarus cannot read
# The block drives the clock gates' delayed_* copies of their inputs, so drive them from the inputs.
sed -e '/^[[:space:]]*specify/,/endspecify/d' \
    -e 's/^\([[:space:]]*\)wire delayed_ENA, delayed_SE, delayed_CLK;/&\n\1assign delayed_ENA = ENA;\n\1assign delayed_SE = SE;\n\1assign delayed_CLK = CLK;/' \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
grep -q 'assign delayed_CLK = CLK;' "$out/seq_cells.v" || { echo "sim_models: FAIL, clock-gate model not as expected"; exit 1; }
echo "sim_models: models in $out"
