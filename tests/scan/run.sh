#!/usr/bin/env bash
# shifts patterns through every scan chain of a netlist: tests/scan/run.sh NETLIST CHAINS_DEF [WORK]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
chains=${2:?scan chain definition}
work=${3:-/tmp/scan_sim}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$chains" tests/bench/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"; do
  [ -s "$file" ] || { echo "SCAN FAIL: $file missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# cell models from the kit's Liberty. In Verilator the kit's Verilog models
# hold every flop in reset (the delayed reset of $recrem stays undriven), and
# once mended they took 10 minutes to convert at 60,000 cells and over 10 to
# compile. Liberty gives no function for the clock gate, so the testbench's
# own model of sg13g2_slgcp_1 stands in for it.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "SCAN FAIL: cell models"; exit 1; }

python3 tests/scan/chains.py "$chains" "$netlist" "$work/chains.svh" || { echo "SCAN FAIL: chain definition and netlist disagree"; exit 1; }

start=$(date +%s)
timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module scan_tb --Mdir "$work/obj" -o scan_tb -I"$work" \
  "$work/cells.v" tests/bench/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$netlist" tests/scan/scan_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL: build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# undriven nets and initial states start random, so a broken path shows
start=$(date +%s)
timeout 600 "$work/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1 || true
echo "simulated in $(( $(date +%s) - start )) s"
grep -E "^(chain|loads|ERROR)" "$work/sim.log" || true
if ! grep -q '^SCAN PASS$' "$work/sim.log"; then
  grep -vE "^(chain|loads|ERROR|SCAN)" "$work/sim.log" | tail -3
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
