#!/usr/bin/env bash
# lockstep of the gated accumulator against a copy with every gate open
# usage: run.sh BUILD_DIR [REVISION]; with a revision, its ungated RTL is compared too
set -euo pipefail
build=${1:?usage: run.sh BUILD_DIR [REVISION]}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$build"
extra=()
if [ $# -ge 2 ]; then
  git -C "$root" show "$2:rtl/ldt_accumulator.sv" | sed 's/^module ldt_accumulator\b/module ldt_accumulator_reference/' > "$build/ldt_accumulator_reference.sv"
  extra=(-DREFERENCE "$build/ldt_accumulator_reference.sv")
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module accumulator_tb \
  --Mdir "$build/obj" -o accumulator_tb \
  "$root/tests/bench/sg13g2_slgcp_1.sv" "$rtl/ldt_clock_gate.sv" "$rtl/ldt_accumulator.sv" \
  "${extra[@]}" "$here/accumulator_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/accumulator_tb" +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || true
grep -E "^(compared|[0-9]+ handshakes|GATING)" "$build/run.log"
grep -q "^GATING PASS" "$build/run.log"
