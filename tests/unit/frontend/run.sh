#!/bin/sh
# usage: run.sh [scenario ...], scratch directory in WORK, RTL_DIR replaces rtl/
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$(mktemp -d)}
mkdir -p "$work"
rtl=${RTL_DIR:-$root/rtl}
scenarios=${*:-"framing rate rate16 vsum1 vsum2 backpressure mbist restart_open"}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
  --top-module frontend_tb -Mdir "$work/obj" -o frontend_tb \
  "$rtl/ldt_pixel_ingress.sv" "$rtl/ldt_band_writer.sv" \
  "$rtl/ldt_band_reader.sv" "$rtl/ldt_column_summer.sv" \
  "$rtl/ldt_window_control.sv" "$rtl/ldt_clock_gate.sv" "$root/tests/bench/sg13g2_slgcp_1.sv" \
  "$here/tb_sram_512x32.sv" "$here/frontend_tb.sv" > "$work/build.log"

status=0
for name in $scenarios; do
  python3 "$here/gen_frontend.py" "$name" "$work/$name"
  if "$work/obj/frontend_tb" +dir="$work/$name" $(cat "$work/$name/args.txt") $EXTRA_ARGS > "$work/$name/sim.log" 2>&1; then
    :
  fi
  grep -E "ERROR|FIGURE|cycles a row|chunks [0-9]" "$work/$name/sim.log" | head -20
  if grep -q "^PASS" "$work/$name/sim.log"; then
    echo "$name: PASS"
  else
    echo "$name: FAIL"
    status=1
  fi
done
exit $status
