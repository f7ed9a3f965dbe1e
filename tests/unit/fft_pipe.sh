#!/usr/bin/env bash
# Unit bench of fft_pipe against the model, in Verilator from a random initial state and in
# Icarus from an unknown one.
# Usage: tests/unit/fft_pipe.sh [BUILD_DIR] [SEED]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${1:-${root}/build/unit/fft_pipe}"
seed="${2:-1}"
sram="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "${build}"

sources=("${root}/tests/unit/fft_pipe_tb.sv")
for name in fft_pipe fft_butterfly fft_delay_sram fft_delay_reg fft_twiddle_mult \
            fft_twiddle_rom sram_64x64; do
    sources+=("${root}/rtl/${name}.sv")
done
sources+=("${sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

python3 "${root}/tests/unit/fft_pipe_vectors.py" gen "${build}" "${seed}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module fft_pipe_tb \
    --Mdir "${build}/verilator" "${sources[@]}" > "${build}/verilator.log" 2>&1 \
    || { tail -20 "${build}/verilator.log"; exit 1; }
"${build}/verilator/Vfft_pipe_tb" +dir="${build}" +events="${build}/verilator.txt" \
    +verilator+rand+reset+2 +verilator+seed+"${seed}" > "${build}/verilator_run.log"

iverilog -g2012 -DFUNCTIONAL -s fft_pipe_tb -o "${build}/icarus.vvp" "${sources[@]}"
vvp -n "${build}/icarus.vvp" +dir="${build}" +events="${build}/icarus.txt" > "${build}/icarus_run.log"

status=0
python3 "${root}/tests/unit/fft_pipe_vectors.py" check "${build}" "${build}/verilator.txt" || status=1
python3 "${root}/tests/unit/fft_pipe_vectors.py" check "${build}" "${build}/icarus.txt" || status=1
exit "${status}"
