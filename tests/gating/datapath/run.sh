#!/usr/bin/env bash
# lockstep test of the clock gates of the band reader, column summer and scorer array,
# chained as in the design: run.sh BUILD_DIR [SEED] [CYCLES] [LANES...]; RTL_DIR replaces rtl/
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:?build folder}
seed=${2:-1}
cycles=${3:-200000}
shift $(( $# < 3 ? $# : 3 ))
lanes=${*:-16 24 32}
rtl=${RTL_DIR:-rtl}
sources="tests/bench/sg13g2_slgcp_1.sv $rtl/ldt_clock_gate.sv $rtl/ldt_band_reader.sv $rtl/ldt_column_summer.sv
  $rtl/ldt_scorer_array.sv $rtl/ldt_scorer_lane.sv"
for file in $sources; do
  [ -s "$file" ] || { echo "GATING FAIL 0 missing $file"; exit 1; }
done

status=0
for width in $lanes; do
  obj="$build/obj_$width"
  log="$build/run_$width.log"
  mkdir -p "$obj"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GSCORER_LANES="$width" --top-module tb_gating_datapath --Mdir "$obj" -o tb_gating_datapath \
    $sources tests/gating/datapath/tb_gating_datapath.sv > "$build/build_$width.log" 2>&1 \
    || { tail -30 "$build/build_$width.log"; echo "GATING FAIL 0 build"; exit 1; }

  "$obj/tb_gating_datapath" +verilator+seed+"$seed" +cycles="$cycles" > "$log" 2>&1 || true
  echo "lanes $width"
  grep -E "^(cycles|u_)" "$log" | sed 's/^/  /' || true
  verdict=$(grep -E "^GATING (PASS|FAIL)" "$log" | head -1 || true)
  echo "${verdict:-GATING FAIL 0 no verdict}"
  [ "$verdict" = "GATING PASS" ] || status=1
done
exit $status
