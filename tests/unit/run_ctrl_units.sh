#!/bin/sh
# Benches of the control units on the whole top: acq_ctrl (APB, crossings, sequencer and
# resets), bist (memory test access) and smoke (the cases of tests/cases end to end).
# Usage: run_ctrl_units.sh [bench ...]
# BUILD sets the scratch folder, SEEDS the seeds of acq_ctrl and bist, CASES the smoke cases.
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-/var/cache/e5_acq/rtl_ctrl}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
benches=${*:-acq_ctrl bist smoke}
cases=${CASES:-$(ls "$root/tests/cases" | grep -v README)}

models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $here/clock_gate_cell.v $here/tie_cells.v"

failed=0
for bench in $benches; do
  dir=$build/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  case $bench in
    smoke) top=e5_acq_smoke_tb ;;
    *)     top=${bench}_tb ;;
  esac
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module $top -Mdir "$dir" -y "$root/rtl" +libext+.sv \
    "$here/$top.sv" $models > "$dir/build.log" 2>&1 || { echo "$bench: build failed"; failed=1; continue; }
  if [ "$bench" = smoke ]; then
    runs=""
    for c in $cases; do runs="$runs +case=$c"; done
  else
    runs="${SEEDS:-+seed=1}"
  fi
  for run in $runs; do
    log=$dir/run${run#+*=}.log
    (cd "$root" && "$dir/V$top" $run) > "$log" 2>&1 || true
    grep "PASS\|FAIL" "$log" | tail -1
    grep -q "PASS" "$log" && ! grep -q "FAIL\|ERROR" "$log" || failed=1
  done
done
exit $failed
