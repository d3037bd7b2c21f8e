#!/bin/sh
# builds and runs the unit testbenches of the test and control units
# usage: run.sh [bench ...]   (default: every bench); RTL_DIR replaces rtl/
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/test"
build=${BUILD_DIR:-$root/build/unit_test}
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
stdcell="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
udp="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram="$kit/sg13g2_sram/verilog"

for file in "$stdcell" "$udp" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "missing kit model $file" >&2
    exit 1
  fi
done

rtl=${RTL_DIR:-$root/rtl}
sources_primitives="$rtl/ldt_sync2.sv $rtl/ldt_reset_sync.sv $rtl/ldt_clock_gate.sv $rtl/ldt_tdo_buffer.sv $stdcell $udp"
sources_tap="$rtl/ldt_tap.sv $rtl/ldt_reset_sync.sv $rtl/ldt_sync2.sv $rtl/ldt_tdo_buffer.sv $stdcell $udp"
sources_mbist="$sources_tap $rtl/ldt_clock_gate.sv $rtl/ldt_mbist.sv $rtl/ldt_mbist_compare.sv $rtl/ldt_sram_512x32.sv $rtl/ldt_sram_64x64.sv $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources_register_file="$rtl/ldt_register_file.sv $rtl/ldt_status_counters.sv $rtl/ldt_clock_gate.sv $stdcell $udp"
sources_state_egress="$rtl/ldt_state_egress.sv $rtl/ldt_clock_gate.sv $stdcell $udp"

benches=${*:-"primitives tap mbist register_file state_egress"}
mkdir -p "$build"
failed=""

for bench in $benches; do
  eval "sources=\$sources_$bench"
  log="$build/tb_$bench.log"
  echo "== tb_$bench (verilator)"
  # shellcheck disable=SC2086
  if verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      -I"$here" --top-module "tb_$bench" --Mdir "$build/obj_$bench" -o "tb_$bench" \
      "$here/tb_$bench.sv" $sources > "$build/tb_$bench.build.log" 2>&1 \
      && "$build/obj_$bench/tb_$bench" > "$log" 2>&1 && grep -q "tb_$bench PASSED" "$log"; then
    grep "^tb_" "$log" | tail -n 2
  else
    tail -n 20 "$build/tb_$bench.build.log" "$log" 2>/dev/null || true
    failed="$failed tb_$bench"
  fi
done

# the tri-state output needs a four-state simulator; Icarus 13 rejects the
# kit's ifnone edge paths, so a copy without them is made in the build folder
case " $benches " in
  *" tap "*)
    echo "== tb_tap (icarus, four-state)"
    python3 -c "import re,sys; sys.stdout.write(re.sub(r'ifnone\s*\n[^\n]*\n', '', open(sys.argv[1]).read()))" "$stdcell" > "$build/sg13g2_stdcell_icarus.v"
    log="$build/tb_tap_icarus.log"
    if iverilog -g2012 -DFOUR_STATE -I"$here" -s tb_tap -o "$build/tb_tap.vvp" "$here/tb_tap.sv" \
        "$rtl/ldt_tap.sv" "$rtl/ldt_reset_sync.sv" "$rtl/ldt_sync2.sv" "$rtl/ldt_tdo_buffer.sv" \
        "$build/sg13g2_stdcell_icarus.v" "$udp" > "$build/tb_tap_icarus.build.log" 2>&1 \
        && vvp -n "$build/tb_tap.vvp" > "$log" 2>&1 && grep -q "tb_tap PASSED" "$log"; then
      grep "^tb_" "$log" | tail -n 2
    else
      tail -n 20 "$build/tb_tap_icarus.build.log" "$log" 2>/dev/null || true
      failed="$failed tb_tap(icarus)"
    fi
    ;;
esac

if [ -n "$failed" ]; then
  echo "FAILED:$failed"
  exit 1
fi
echo "all unit benches passed"
