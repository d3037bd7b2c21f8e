#!/usr/bin/env bash
# memory BIST of the full-chip bench on a netlist without supply pins:
# tests/mbist_gate/run.sh NETLIST [WORK] [STUCK_MACRO]
# runs test=mbist as it is, then with bit 13 of the top word stuck at 0 in the
# 512x32 macro STUCK_MACRO (0 to 9) and in u_kalman_cov, each of which must set
# that macro's fail bit alone, then test=mbist_abort
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
work=${2:-/tmp/mbist_gate}
macro=${3:-5}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "$netlist" "$liberty" tests/bench/sg13g2_slgcp_1.sv tests/bench/sg13g2_ebufn_2.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"; do
  [ -s "$file" ] || { echo "MBIST GATE FAIL: $file missing"; exit 1; }
done
if grep -qE '^\s*(input|inout)\s+(VDD|VSS)\b' "$netlist"; then
  echo "MBIST GATE FAIL: $netlist has supply pins"
  exit 1
fi
macros=$(grep -cE '^\s*RM_IHPSG13_1P_(512x32|64x64)_c2_bm_bist\s' "$netlist" || true)
[ "$macros" = 11 ] || { echo "MBIST GATE FAIL: $macros macros in $netlist, expected 11"; exit 1; }
[[ "$macro" =~ ^[0-9]$ ]] || { echo "MBIST GATE FAIL: no 512x32 macro $macro"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# cell models from Liberty, as in the scan simulation, but the clock gate and
# the TDO buffer are the bench's: Verilator loses the high impedance of the
# Liberty model's tri-state buffer, and jtag_tdo then never reads the pull-up
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_ebufn_2; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "MBIST GATE FAIL: cell models"; exit 1; }

start=$(date +%s)
timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module ldt_tb --Mdir "$work/obj" -o ldt_tb \
  "$work/cells.v" tests/bench/sg13g2_slgcp_1.sv tests/bench/sg13g2_ebufn_2.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$netlist" tb/ldt_tb.sv tests/mbist_gate/macro_pins.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "MBIST GATE FAIL: build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# flops, memories and undriven nets start random. Verilator has two states, so
# a value that would be X reaches jtag_tdo as a random one, and the bench
# compares all 13 bits of the MBIST register.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
run() {
  local name=$1 seed=$2 expected=$3 planted=$4
  shift 4
  local start log verdict registers fault
  log="$work/$name.log"
  start=$(date +%s)
  timeout 1200 "$work/obj/ldt_tb" "$@" +macro_pins +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  registers=$(grep -oE "MBIST register [01]{13} at done" "$log" | awk '{print $3}' | sort -u | tr '\n' ' ' || true)
  fault=$(grep -E "^planted: " "$log" | sed 's/^planted: //' || true)
  printf '%-14s %-11s %5d s  MBIST register %s\n' "$name" "${verdict:-no verdict}" "$(( $(date +%s) - start ))" "${registers:-not read}"
  grep -m3 -E "^ERROR|^%Error" "$log" | sed 's/^/    /' || true
  grep -E "^planted: |^FIGURE|loaded after access|^A_BIST_EN changed" "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ] || [ "$registers" != "$expected " ] || [ "$fault" != "$planted" ]; then
    failed=1
  fi
}

names=(u_band_bank0 u_band_bank1 u_band_bank2 u_band_bank3 u_band_bank4 u_band_bank5 u_band_bank6 u_band_bank7
  u_win_table0 u_win_table1 u_kalman_cov)
fail_bit() {
  python3 -c "print(format(2 | 1 << (2 + $1), '013b'))"
}

run mbist 1 0000000000010 "" +test=mbist

# a fault in the top word of each macro type, so a run that skips a macro or
# the end of its address range reads no fail bit for it
run "mbist_stuck_$macro" 2 "$(fail_bit "$macro")" "bit 13 of word 511 of ${names[$macro]} stuck at 0" \
  +test=mbist +stuck_macro="$macro"
run mbist_stuck_10 4 "$(fail_bit 10)" "bit 13 of word 63 of u_kalman_cov stuck at 0" +test=mbist +stuck_macro=10

run mbist_abort 3 0000000000010 "" +test=mbist_abort

if [ $failed != 0 ]; then
  echo "MBIST GATE FAIL"
  exit 1
fi
echo "MBIST GATE PASS"
