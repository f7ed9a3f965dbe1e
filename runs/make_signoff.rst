make signoff from a clean checkout
==================================

``make signoff THREADS=8`` was run in a fresh clone, with an empty ``build/``, so that every
stage from synthesis to GDS was rebuilt before ``signoff run signoff/e5_acq.toml`` and the
project checks (``xcheck``, ``stage-slack``, ``scan-shift``).

Commit 153522b (layout ``base``, floorplan and flow of layout ``r2``)
--------------------------------------------------------------------

The run took 5,891 s and ended with the expected make error, since the sign-off failed::

   SIGNOFF FAIL e5_acq (not signed off): 20 passed; failed: gatesim, rtl, power, ir, record;
   open: coverage, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

It rebuilt ``r2`` exactly (setup -1.5611 ns, as ``r2``'s own sign-off read). The four checks
that failed outright did so only because their pending rows had become stale: the layout is
now from the frozen RTL, and each passed every item but the row::

   fail pending/*: nothing fails under the pending row e5_acq:gatesim: remove the row
   power pass total 81.46 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   ir pass drop/VDD 0.14033 % (at most 3), 1.68 mV at clkbuf_7_1_0_clk_regs (258, 340.707)
   rtl pass registers 9378 of 9378 registers' next states proved equal to the RTL

``record`` failed because ``runs/signoff.csv`` still held the figures of the older layout
(for example ``setup_slack_ns: -1.5611, recorded as -1.2918``). The open checks, in the tool's
words::

   slack fail setup/func/slow_1p08V_125C -1.5611 ns (at least 0), u_fft.u_delay2.leaving[1]$_DFF_PN0_/Q to u_fft.u_delay2.hold[10]$_DFFE_PN0N_/D; 27 of 19486 endpoints miss, by 13.99 ns in all
   slack fail hold/func/fast_1p32V_m40C -0.28535 ns (at least 0), u_fft.u_delay2.hold[0]$_DFFE_PN0N_/Q to u_fftd64.dout[1]$_DFFE_PN0P_/SCD; 431 of 19037 endpoints miss, by 25.93 ns in all
   clocks fail slew/func/typ_1p20V_25C 384.1 ps (at most 150), u_capture.partial[0]$_DFFE_PN0P_/CLK; 53 of 9052 pins over
   clocks fail port_skew/func/slow_1p08V_125C/clk 0.52954 ns (at most 0.5), u_bist_mux.bist_rdata[38]$_DFFE_PN0P_/CLK at 3.853, mean 3.324; 11 of 374 port registers over
   electrical fail slew/func/slow_1p08V_125C 132 pins over; worst _238502_/A2 5.341 ns (at most 2.507), _238652_/A1 5.341 ns (at most 2.507)
   electrical fail capacitance/func/fast_1p32V_m40C 41 pins over; worst u_fftd128.u_mem/A_DOUT[33] 120.2 fF (at most 64), u_fftd128.u_mem/A_DOUT[36] 116 fF (at most 64)
   coverage: branches 88.7% (the twiddle table exclusion came later)

The project checks ran after it: ``XCHECK PASS`` (control outputs known at all 1,743 clock
edges after reset), ``SCAN PASS`` (eight chains, 256 of 256 bits in place in each) and the
stage slack spread failed at 4.659 ns (butterfly_2 -1.080 to rotator_lower 3.579, on the
flow's typical SPEF).

.. list-table:: Time per step
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1 min 11 s
   * - floorplan, macros, power grid
     - 23 s
   * - global placement, pins, repair, detailed placement
     - 4 min 40 s
   * - clock tree and repair
     - 1 min 50 s
   * - global route and repair
     - 7 min 30 s
   * - detailed route and antenna repair
     - 30 min 21 s
   * - fill, merge, final report
     - 3 min 16 s
   * - sign-off (DRC alone 2,575 s)
     - 43 min
   * - project checks
     - about 3 min
