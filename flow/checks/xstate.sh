#!/usr/bin/env bash
# four-state run after reset, of the RTL or of a netlist: flow/checks/xstate.sh [NETLIST]
# XSTATE_WORK sets the build folder, RTL replaces the design files of the RTL run
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${XSTATE_WORK:-/tmp/xstate}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"; do
  [ -s "$file" ] || { echo "XSTATE FAIL: $file missing"; exit 1; }
done

# Icarus refuses ifnone before an edge-sensitive path, so the run-time copy
# of the kit's models drops those lines and keeps the paths unconditional.
# Flop and latch outputs get 10 ps, or a zero-delay clock tree lets a flop
# take its neighbour's new value.
grep -v '^[[:space:]]*ifnone[[:space:]]*$' "$cells/sg13g2_stdcell.v" \
  | sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$work/sg13g2_stdcell.v"
grep -q 'buf #0.01 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v" || { echo "XSTATE FAIL: cell models not as expected"; exit 1; }

if [ $# -ge 1 ]; then
  [ -s "$1" ] || { echo "XSTATE FAIL: $1 missing"; exit 1; }
  sed 's/^module ldt\b/module ldt_netlist/' "$1" > "$work/netlist.v"
  python3 flow/checks/bus_wrapper.py "$1" "$work/wrapper.v" || { echo "XSTATE FAIL: netlist ports"; exit 1; }
  design="$work/netlist.v $work/wrapper.v"
else
  design=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
fi

# shellcheck disable=SC2086
timeout 600 iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o "$work/xstate.vvp" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  $design flow/checks/xstate_tb.sv > "$work/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/build.log" | tail -20; echo "XSTATE FAIL: build"; exit 1; }

timeout 900 vvp -n "$work/xstate.vvp" > "$work/sim.log" 2>&1 || true
grep -E "^(ID read|INIT_WIDTH|samples|ERROR)" "$work/sim.log" || true
if ! grep -q '^XSTATE PASS$' "$work/sim.log"; then
  grep -vE "^(ID read|INIT_WIDTH|samples|ERROR)" "$work/sim.log" | tail -3
  echo "XSTATE FAIL"
  exit 1
fi
echo "XSTATE PASS"
