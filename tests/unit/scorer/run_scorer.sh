#!/usr/bin/env bash
# builds and runs the scorer and accumulator testbench at 32, 24 and 16 lanes
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
rtl="$here/../../../rtl"
work="${1:-/tmp/scorer_unit}"
seed="${SEED:-1}"
mkdir -p "$work"
cd "$work"
python3 "$here/gen_scorer.py" "$seed" scorer_stimulus.txt
for lanes in 32 24 16; do
  verilator --binary --timing -j 2 -Wno-fatal -GSCORER_LANES="$lanes" --top-module scorer_tb \
    -Mdir "obj_$lanes" "$here/scorer_tb.sv" "$rtl/ldt_scorer_array.sv" "$rtl/ldt_scorer_lane.sv" \
    "$rtl/ldt_accumulator.sv" "$rtl/ldt_clock_gate.sv" "$here/../../bench/sg13g2_slgcp_1.sv" > "build_$lanes.log" 2>&1
  "./obj_$lanes/Vscorer_tb" | grep -v '^- '
done
