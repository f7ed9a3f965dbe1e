#!/bin/sh
# Unit benches of code_mult, zoom_store, zoom_read and peak_sort against the model.
# Usage: run_back_units.sh [unit ...]   (BUILD sets the scratch folder, RTL the source folder)
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-/var/cache/e5_acq/rtl_back}
rtl=${RTL:-$root/rtl}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
units=${*:-code_mult zoom_store zoom_read peak_sort}

failed=0
for unit in $units; do
  dir=$build/$unit
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$here/back_vectors.py" gen "$unit" "$dir"

  case $unit in
    code_mult)
      sources="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
               $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    zoom_read)
      sources="$rtl/sincos_rom.sv" ;;
    *)
      sources="" ;;
  esac

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    +define+FUNCTIONAL --top-module "${unit}_tb" -Mdir "$dir/obj" \
    "$rtl/$unit.sv" $sources "$here/${unit}_tb.sv" > "$dir/build.log" 2>&1 \
    || { echo "$unit: build failed, see $dir/build.log"; failed=1; continue; }
  "$dir/obj/V${unit}_tb" +dir="$dir" > "$dir/sim.log" 2>&1 \
    || { echo "$unit: simulation failed, see $dir/sim.log"; failed=1; continue; }
  python3 "$here/back_vectors.py" check "$unit" "$dir" || failed=1
done
exit $failed
