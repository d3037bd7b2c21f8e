#!/usr/bin/env bash
# builds the testbench and runs the runs of design.json, or the tests named as arguments;
# RTL and BENCH_FLAGS replace the design files and add Verilator options, RUN_FLAGS adds
# plusargs to every run. The macro pin probes come in here and not in the signoff bench,
# which may not reach inside the design.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-/tmp/bench/build}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  ${BENCH_FLAGS:-} --top-module ldt_tb --Mdir "$build" -o ldt_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  tests/bench/sg13g2_slgcp_1.sv tests/bench/sg13g2_ebufn_2.sv \
  $rtl tb/ldt_tb.sv tests/mbist_gate/macro_pins.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# the runs of design.json, or the named tests (+test=NAME unless design.json lists them)
mapfile -t runs < <(python3 - "$@" <<'PYTHON'
import json, re, sys
listed = json.load(open("design.json"))["bench"]["plusargs"]
wanted = sys.argv[1:]
for name in wanted or [None]:
    found = [entry for entry in listed if name is None or re.search(r"\+test=%s( |$)" % re.escape(name), entry)]
    for entry in found or ["+test=%s" % name]:
        print(entry)
PYTHON
)
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/ldt_tb" $plusargs ${RUN_FLAGS:-} +macro_pins +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf '%-28s %-11s %6.1f s  %s\n' "$name" "${verdict:-no verdict}" "$seconds" "$(grep -m1 -E '^ERROR|%Error' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
printf 'total %.1f s\n' "$total"
exit $failed
