#!/usr/bin/env bash
# Unit benches of sample_capture, resampler and replica_in.
# Usage: run_front_units.sh [SEED]   (BUILD sets the scratch folder)
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD:-/var/cache/e5_acq/rtl_front/unit}"
seed="${1:-1}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
failed=0

run() {
    local top=$1
    shift
    local dir="${build}/${top}"
    mkdir -p "${dir}"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --x-assign unique --x-initial unique --top-module "${top}" \
        --Mdir "${dir}/obj" "$@" > "${dir}/verilator.log" 2>&1 \
        || { tail -20 "${dir}/verilator.log"; failed=1; return; }
    "${dir}/obj/V${top}" +dir="${dir}" +verilator+rand+reset+2 +verilator+seed+"${seed}" \
        | tee "${dir}/run.log"
    grep -q '^PASS' "${dir}/run.log" || failed=1
}

# capture and resampler on the record macros
mkdir -p "${build}/front_tb"
python3 "${root}/tests/unit/front_vectors.py" "${build}/front_tb" "${seed}"
run front_tb "${root}/tests/unit/front_tb.sv" \
    "${root}/rtl/sample_capture.sv" "${root}/rtl/resampler.sv" "${root}/rtl/farrow.sv" \
    "${root}/rtl/carrier_rotator.sv" "${root}/rtl/sincos_rom.sv" "${root}/rtl/sram_512x64.sv" \
    "${sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# replica intake
run replica_in_tb "${root}/tests/unit/replica_in_tb.sv" "${root}/rtl/replica_in.sv"

# interpolator and rotator sweeps
run resampler_arith_tb "${root}/tests/unit/resampler_arith_tb.sv" "${root}/rtl/farrow.sv" \
    "${root}/rtl/carrier_rotator.sv" "${root}/rtl/sincos_rom.sv"

exit "${failed}"
