#!/usr/bin/env bash
# lockstep of the gated pixel ingress, band writer, window control and state egress
# against copies with every gate open
# usage: run.sh BUILD_DIR [REVISION]; with a revision, its ungated RTL is compared too
set -euo pipefail
build=${1:?usage: run.sh BUILD_DIR [REVISION]}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
units="pixel_ingress band_writer window_control state_egress"

mkdir -p "$build"
extra=()
if [ $# -ge 2 ]; then
  for unit in $units; do
    git -C "$root" show "$2:rtl/ldt_$unit.sv" | sed "s/^module ldt_$unit\b/module ldt_${unit}_reference/" > "$build/ldt_${unit}_reference.sv"
    extra+=("$build/ldt_${unit}_reference.sv")
  done
  sed -e 's/^module control_units\b/module control_units_reference/' -e 's/^\(  ldt_[a-z_]*\) u_/\1_reference u_/' -e '/\.scan_en(/d' -e '/input  logic         scan_en,/d' \
    "$here/control_units.sv" > "$build/control_units_reference.sv"
  extra+=(-DREFERENCE "$build/control_units_reference.sv")
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
  --Mdir "$build/obj" -o control_tb \
  "$root/tests/bench/sg13g2_slgcp_1.sv" "$rtl/ldt_clock_gate.sv" \
  "$rtl/ldt_pixel_ingress.sv" "$rtl/ldt_band_writer.sv" "$rtl/ldt_window_control.sv" "$rtl/ldt_state_egress.sv" \
  "$here/control_units.sv" "${extra[@]}" "$here/control_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/control_tb" +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || true
grep -E "^(compared|gate |GATING)" "$build/run.log"
grep -q "^GATING PASS" "$build/run.log"
