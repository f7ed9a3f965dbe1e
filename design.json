{
  "top": "e5_acq",
  "files": [
    "rtl/acq_cdc.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_seq.sv",
    "rtl/bist_mux.sv",
    "rtl/carrier_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/code_mult.sv",
    "rtl/e5_acq.sv",
    "rtl/farrow.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_reg.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_pipe.sv",
    "rtl/fft_twiddle_mult.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/peak_sort.sv",
    "rtl/replica_in.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/sincos_rom.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/zoom_read.sv",
    "rtl/zoom_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "e5_acq_tb",
    "files": [
      "tb/e5_acq_port_checks.sv",
      "tb/e5_acq_bist_reference.sv",
      "tb/e5_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=replica_offsets +seed=2",
      "+test=satellite +seed=3",
      "+test=queue +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=bist +seed=8",
      "+test=equal_lags +seed=9",
      "+test=code_doppler +seed=10",
      "+test=apb +seed=11",
      "+test=two_phases +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/e5_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
