#!/usr/bin/env bash
# power-up reset, then lockstep test of the clock gates of u_mbist and the SRAM wrappers:
# run.sh BUILD_DIR [SEED] [CYCLES]; RTL_DIR replaces rtl/
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:?build folder}
seed=${2:-1}
cycles=${3:-200000}
rtl=${RTL_DIR:-rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources="tests/bench/sg13g2_slgcp_1.sv $rtl/ldt_clock_gate.sv $rtl/ldt_sync2.sv $rtl/ldt_mbist.sv $rtl/ldt_mbist_compare.sv
  $rtl/ldt_sram_512x32.sv $rtl/ldt_sram_64x64.sv $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
for file in $sources; do
  [ -s "$file" ] || { echo "GATING FAIL 0 missing $file"; exit 1; }
done

mkdir -p "$build"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_gating_mbist --Mdir "$build/obj" -o tb_gating_mbist \
  $sources tests/gating/mbist/tb_gating_mbist.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "GATING FAIL 0 build"; exit 1; }

# power-up reset from random flop values
"$build/obj/tb_gating_mbist" +verilator+seed+"$seed" +verilator+rand+reset+2 +power_up > "$build/power_up.log" 2>&1 || true
grep -E "^power-up" "$build/power_up.log" || true
verdict=$(grep -E "^GATING (PASS|FAIL)" "$build/power_up.log" | head -1 || true)
if [ "$verdict" != "GATING PASS" ]; then
  echo "${verdict:-GATING FAIL 0 no verdict} (power-up)"
  exit 1
fi

"$build/obj/tb_gating_mbist" +verilator+seed+"$seed" +cycles="$cycles" > "$build/run.log" 2>&1 || true
grep -E "^(cycles|u_run_gate)" "$build/run.log" || true
verdict=$(grep -E "^GATING (PASS|FAIL)" "$build/run.log" | head -1 || true)
echo "${verdict:-GATING FAIL 0 no verdict}"
[ "$verdict" = "GATING PASS" ]
