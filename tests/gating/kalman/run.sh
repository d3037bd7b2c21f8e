#!/usr/bin/env bash
# tests/gating/kalman/run.sh BUILD_DIR [PLUSARGS]: the Kalman engine gated (scan_en low)
# against itself with every gate open; RTL_DIR replaces rtl/
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:?build folder}
shift
rtl=${RTL_DIR:-rtl}
files="$rtl/ldt_kalman_engine.sv $rtl/ldt_kalman_microcode.sv $rtl/ldt_multiplier.sv $rtl/ldt_reciprocal.sv
  $rtl/ldt_window_writer.sv $rtl/ldt_clock_gate.sv tests/bench/sg13g2_slgcp_1.sv tests/gating/kalman/tb_gating.sv"
for file in $files; do
  [ -s "$file" ] || { echo "GATING FAIL 0 missing $file"; exit 1; }
done

mkdir -p "$build"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_gating \
  --Mdir "$build/obj" -o tb_gating $files > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "GATING FAIL 0 build"; exit 1; }

"$build/obj/tb_gating" "$@" | tee "$build/run.log"
grep -q "^GATING PASS" "$build/run.log"
