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

Commit 244de31 (layout ``clean4``: RTL of 1c5fa30, west corridor, fitted parasitics)
-------------------------------------------------------------------------------------

The same command in a fresh clone of 244de31 rebuilt the layout with the west corridor, the
second cut by delay, the fitted wire parasitics and the extra hold margin of SRAM inputs and
BIST port registers. It ran from 06:10 to 08:08 and ended in the expected make error::

   SIGNOFF FAIL e5_acq (not signed off): 25 passed; failed: record; open: slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Setup now passes at every corner and in both modes, with 0.308 ns to spare at the slow corner.
The misses left are small, in the tool's words::

   slack fail hold/func/slow_1p08V_125C: -0.22524 ns (at least 0), u_fft.u_delay2.spare[7]$_DFFE_PN0P_/Q to u_bist_mux.fftd_return[25]$_DFFE_PN0P_/SCD; 34 of 19081 endpoints miss, by 2.143 ns in all
   slack fail hold/func/fast_1p32V_m40C: -0.15381 ns (at least 0), u_fft.u_delay1.pack[15]$_DFFE_PN0P_/Q to u_fftd128.dout[8]$_DFFE_PN0P_/SCD; 86 of 19081 endpoints miss, by 2.287 ns in all
   clocks fail slew/func/typ_1p20V_25C: 227.61 ps (at most 150), u_rec1.dout[9]$_DFFE_PN0P_/CLK; 12 of 9074 pins over
   electrical fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fftd128.u_mem/A_BIST_BM[4] 0.5983 ns (at most 0.5952)
   electrical fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bist_mux.rec_bist_din[36]$_DFFE_PN0P_/Q 320.9 fF (at most 300)
   record fail setup_slack_ns: 0.30783, recorded as -1.2918 (within 0.174)

The shift mode reads the same figures. ``record`` failed because ``runs/signoff.csv`` still
held the figures of ``base``. ``lock`` was not applicable in the clone, which has no locked
limits beside it. The project checks gave ``XCHECK PASS``, ``SCAN PASS`` (eight chains, 256
of 256 bits in place in each) and a stage slack spread of 2.486 ns (butterfly_2 0.948 to
rotator_round 3.433 ns), which fails.

The hold misses are scan hops and SRAM inputs whose capture clock crosses a macro the long
way round. For example ``clknet_4_1_0_clk_regs`` joins buffers at y = 212 and y = 365 um,
below and above ``u_fftd128``, but is routed 1.4 mm round the macro's east end (0.32 pF,
0.43 ns). The estimates before detailed routing did not show it, so the capture registers
behind it see up to 0.86 ns of skew that hold repair at global route had not covered. The
clock slew miss has the same cause (``clknet_7_32_0_clk_regs``, from below ``u_rec1`` to the
channel above it).

.. list-table:: Time per step
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1 min 19 s
   * - floorplan, macros, power grid
     - 31 s
   * - global placement, pins, repair, detailed placement
     - 4 min 44 s
   * - clock tree and repair
     - 1 min 54 s
   * - global route and repair
     - 11 min 17 s
   * - detailed route and antenna repair
     - 43 min 1 s
   * - extraction report, fill, merge, final report
     - about 5 min
   * - sign-off (DRC alone 2,348 s)
     - 41 min
   * - project checks
     - about 6 min

Commit 14a3b08 (layout ``clean5``: RTL of 181a76e, stage target, repair round after routing)
---------------------------------------------------------------------------------------------

``make signoff THREADS=8`` started at 07:43 in a fresh clone of 44b6e3e. Before its step
after routing began, the clone was fast-forwarded to 14a3b08, which changed only the repair
round (``flow/eco.tcl``) and documents, so every earlier stage ran from the same inputs as
in a clone of 14a3b08. The run ended at 10:07::

   SIGNOFF FAIL e5_acq (not signed off): 25 passed; failed: slack, record; open: clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Setup and hold pass in both modes at every corner (setup +0.478 ns at slow, hold +0.052 ns).
``slack`` failed only because its pending row had become stale::

   slack fail pending/*: nothing fails under the pending row e5_acq:slack: remove the row

``record`` failed on the figures of the older layouts, for example
``setup_slack_ns: 0.47829, recorded as -1.2918``. The open checks, in the tool's words::

   electrical fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fftd128.u_mem/A_BIST_MEN 0.8078 ns (at most 0.5952), u_fftd64.u_mem/A_BIST_MEN 0.6755 ns (at most 0.5952)
   electrical fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place19433/X 327 fF (at most 300)
   clocks fail slew/func/typ_1p20V_25C: 293.17 ps (at most 150), u_resampler.word_data[7]$_DFFE_PN0P_/CLK; 21 of 9102 pins over

The shift mode reads the same. The project checks gave ``XCHECK PASS``, ``SCAN PASS`` (eight
chains, 256 of 256 bits in place in each) and ``PASS stage slack`` with a spread of 1.037 ns
(farrow_v2_add 2.680 to butterfly_6 3.717 ns). The clock slew miss comes from tree nets that
join a buffer below ``u_rec1`` to sinks in the record channel above it, such as
``clknet_5_10_0_pass_clk``, which the router takes round the macro's end.

Hold cells per macro group (``scripts/hold_cells.tcl`` on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
   * - record (``u_rec0``, ``u_rec1``)
     - 47
     - 767
   * - delay (``u_fftd128``, ``u_fftd64``)
     - 151
     - 2,462
   * - product (``u_product``, ``u_replica``)
     - 16
     - 261
   * - zoom (``u_zoom0``, ``u_zoom1``)
     - 3
     - 49
   * - other logic, mostly scan hops
     - 1,442
     - 23,547

.. list-table:: Time per step
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1 min 11 s
   * - floorplan, macros, power grid
     - 26 s
   * - global placement, pins, repair, detailed placement
     - 7 min 29 s
   * - clock tree and repair
     - 1 min 53 s
   * - global route and repair
     - 13 min 22 s
   * - detailed route and antenna repair
     - 28 min 41 s
   * - repair round after routing (extraction, 74 hold cells, routing again)
     - 36 min
   * - fill, merge, final report
     - about 4 min
   * - sign-off (DRC alone 2,505 s)
     - 44 min
   * - project checks
     - about 3 min

``lock`` was not applicable in the clone. In the working tree at a48c8a1, where the locked
limits lie beside the project, ``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files
missing or changed).

``runs/signoff.csv`` was then written from this layout with ``signoff run signoff/e5_acq.toml
--only bench,size,structure,slack,sdc,constrained,exceptions,routing,power --record`` and
``--only placement --record`` in the same clone. All nine checks of the first passed, now
that ``slack`` has no pending row. ``make views`` wrote the hand-off views of this layout
(Liberty at slow and fast, LEF, GDS, netlist, SPEF, SDC) in ``build/views``.

Commit f592207 (layout ``clean7``, clock sub-trees per channel and SRAM pin buffers)
-----------------------------------------------------------------------------------

A first clone of d276a7a stopped eight minutes in, at the repair after global placement,
because the SRAM pin buffers were marked dont_touch::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'srampin_u_fftd64_u_mem_A_BIST_ADDR_1_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net20550

f592207 leaves them free. ``make signoff THREADS=10`` in a fresh clone of f592207 started at
14:43 and stopped at 15:31 in the round after routing, after its hold repair::

   eco before: setup 0.211 ns, hold -0.129 ns, 3 slew and 0 load violations
   eco: u_fftd64.u_mem/A_BIST_MEN, driver _155986_ from sg13g2_inv_1 to sg13g2_inv_4
   [INFO RSZ-0032] Inserted 62 hold buffers.
   eco: 464 cells added, 925 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Up to that point the new tree behaved as the trials had shown. The placement step put 729
buffers in front of SRAM pins, the tree step made 9 channel roots and 8 mouth buffers, and
global routing ended without overflow (27.8% of the capacity used) after repair left setup
at +0.012 ns and hold at -0.041 ns with the flow's margins. The tree step's report read no
tree net across a macro on ``4_cts.odb`` (``make clock-channels``, placement estimate).

f475f3b lets that incremental route end with congestion and leaves the overflowing gcells
to the detailed router, whose own check decides. The clone was brought to f475f3b and
``make signoff THREADS=10`` run again in it at 16:06, which started at the round after
routing, the only step whose inputs had changed. So ``clean7`` is not one uninterrupted run
from a clean checkout.

The round after routing then ran through::

   eco before: setup 0.211 ns, hold -0.129 ns, 3 slew and 0 load violations
   eco: 57 nets with diagonal pin-access jogs are routed again
   eco after: setup 0.177 ns, hold 0.043 ns, 0 slew and 0 load violations

Sign-off of ``clean7``, in the tool's words where it failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row e5_acq:electrical: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.70258 ns (at most 0.5), u_bist_mux.bist_rdata[6]$_DFFE_PN0P_/CLK at 4.3, mean 3.597; 243 of 377 port registers over
   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:305782: ERROR: Failed to detect width for identifier \srampin_u_fftd128_u_mem_A_BIST_ADDR_2_!
   PASS  lvs          14 of 14 items passed

``structure``, ``crossings``, ``equiv``, ``gatesim``, ``power`` and ``ir`` stopped on the same
netlist line. Every buffer that ``flow/sram_pins.tcl``, ``clock_roots.tcl``,
``clock_channels.tcl`` and ``clock_taps.tcl`` added drove a net of its own name, and Verilog
has one name space for nets and instances in a module. 377a772 names those nets apart. To
see what the checks say of this layout, 754 such nets were renamed in a copy of
``6_final.odb`` (a ten-line OpenROAD script, ``$net rename``, with the same suffixes as
377a772) and those checks were run on it alone, in a checkout of 377a772 with that copy in
its results folder::

   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 69 s
   PASS  gatesim      24 of 24 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 372 s
   PASS  power        4 of 4 items passed, 197 s
   PASS  ir           2 of 2 items passed, 352 s

The extraction of ``clean7`` also lost the parasitics of those nets, because a SPEF node
name such as ``srampin_...:10`` then reads as a pin of the instance::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 581 of 77537 loaded nets have no or partial parasitics (unrouted or open?): clkmacro_u_replica, clkmouth_delay_clknet_6_4_0_clk_regs, clkmouth_record_delaynet_82_clk, clkroot_record_capture_clk, clkroot_record_clk and 576 more

So the timing figures of ``clean7`` itself miss the root and pin buffer nets. On the renamed
copy, ``signoff run --only parasitics,slack,clocks,electrical`` gave::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.69653 ns (at most 0.5), u_bist_mux.bist_rdata[6]$_DFFE_PN0P_/CLK at 4.3, mean 3.603; 228 of 377 port registers over

with setup +0.150 ns at slow, hold +0.001 ns at fast, clock slew 124 ps at typical and clock
skew 1.78 ns. ``electrical`` failed only on its stale pending row, now removed. Of the project
checks in the run, ``XCHECK PASS``, ``PASS clock channels`` and ``PASS control fanout`` (no
clone called for); ``scan-shift`` stopped because Icarus did not compile the netlist (the same
name clash), and ``stage-slack`` failed::

   spread 1.590 ns (twiddle_2_coefficient 2.064 to butterfly_6 3.654), limit 1.30 ns
   FAIL stage slack: spread 1.590 ns exceeds 1.30 ns

On the renamed copy with sign-off's slow extraction the spread is 1.669 ns
(twiddle_2_coefficient 1.867 to butterfly_6 3.536 ns). ``make scan-shift`` on the netlist that
sign-off wrote from the renamed copy gave ``SCAN PASS``, 256 of 256 bits in place in each of
the eight chains (9,102 flops).

.. list-table:: clean5 against clean7
   :header-rows: 1

   * - figure
     - clean5
     - clean7
   * - setup slack, every corner and mode
     - +0.478 ns
     - +0.150 ns (renamed copy)
   * - hold slack, every corner and mode
     - +0.052 ns
     - +0.001 ns (renamed copy)
   * - stage slack spread
     - 1.037 ns
     - 1.669 ns (renamed copy)
   * - slew and load
     - 3 pins over
     - none over
   * - clock pin slew at typical
     - 293 ps, 21 pins over
     - every pin under 150 ps (52 ps worst in the channels, ``make clock-channels``)
   * - tree nets across a macro
     - 49
     - 0
   * - ``clk`` port skew at slow
     - 0.225 ns
     - 0.697 ns, 228 of 377 port registers over (renamed copy)
   * - ``clk`` register arrivals at slow, flow extraction
     - 3.023 to 3.798 ns, mean 3.312
     - 2.939 to 4.524 ns, mean 3.723
   * - delay buffers in the tree
     - 90
     - 165
   * - power on the workload run, typical
     - 78.88 mW
     - 78.04 mW (renamed copy)
   * - static IR drop
     - 0.166% VDD
     - 0.135% (renamed copy)

The new port skew miss comes from the tree. The tree builder hangs the channel roots, with
their sub-trees' delay, on its macro tree, and the clock path of the port registers on the
south edge now runs from ``clk`` through 18 delay buffers (``delaybuf_147_clk`` to
``delaybuf_164_clk``) that it added ahead of its register tree. Those registers arrive about
0.65 ns after the mean. The next tree builds without the roots' insertion delay and leaves
their balance to ``flow/clock_taps.tcl``, with the mouth pass after the last placement
(``runs/clock_tree.rst``, ``tree9``).

Commit 918e434 (layout ``clean8``, port roots and clock gate taps)
------------------------------------------------------------------

``make signoff THREADS=12 "SIGNOFF_FLAGS=--release --record"`` in a fresh clone of 918e434
started at 19:06. A first clone of d590a86 had been stopped six minutes in, at global
placement, because its flags lacked ``--record``, without which the record check compares
the new layout with the figures of ``clean5``. Synthesis to detailed routing
took 57 min (global placement 3 min 42 s, tree 3 min 19 s, global route and repair 17 min
50 s, detailed route 26 min 1 s). Global routing ended without overflow (27.9% of the
capacity), and detailed routing with no violation. The tree step built 9 channel roots and 9
port roots and moved five clock gates::

   clock taps: gate u_replica_gate.u_cell from net22549 to clknet_1_1_3_clk_regs, 10 registers at 4.537 ns, target 2.878 ns
   clock taps: gate u_transform_gate.u_cell from net22552 to delaynet_161_clk, 3125 registers at 3.980 ns, target 1.615 ns
   clock taps: mean register clock arrival 3.911 ns after the gates
   clock taps: no tap before 3.578 ns for clkroot_port1_2_capture_clk

The round after routing then stopped::

   eco before: setup -0.485 ns, hold -0.029 ns, 1 slew and 1 load violations
   eco: u_fftd64.u_mem/A_BIST_MEN, driver _155986_ from sg13g2_inv_1 to sg13g2_inv_4
   Error: eco.tcl, 127 invalid command name "NULL"

The driver of the load violator ``u_rec0.dout[18]`` was looked up by its timing name, whose
brackets the database escapes. The same lines show a setup miss that the round did not
repair: the BIST enable inputs (``bist_men`` into ``u_bist_mux.edge_mask[51]``) run through a
0.59 ns hold cell and four single-strength buffers of 0.5 to 0.6 ns each, and once the port
roots clocked the edge registers near the mean they no longer had the 0.7 ns of late clock
that hid this on ``clean7``. 7ee9fd5 finds the driver by its database name and repairs setup
before hold in that round. The clone was brought to 7ee9fd5 and ``make signoff`` run again,
which started at the round after routing::

   eco: u_rec0.dout[18]$_DFFE_PN0P_/Q, driver u_rec0.dout\[18\]$_DFFE_PN0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco after: setup 0.163 ns, hold 0.039 ns, 0 slew and 0 load violations

Every project check passed on that layout (``XCHECK PASS``, ``PASS stage slack`` with a
spread of 0.960 ns, ``SCAN PASS`` with all eight chains, ``PASS clock channels``, ``PASS
control fanout``), but the sign-off command refused its flags::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``clean8`` is not one uninterrupted run either. ``signoff run signoff/e5_acq.toml --record
-j 12`` in the same clone then gave (its own lines where it failed)::

   FAIL  electrical   13 of 19 items passed, 219 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clkroot_port5_2_clk_clk/X 16 (at most 8)
   PASS  slack        36 of 36 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 440 s
   PASS  drc          3 of 3 items passed, 2596 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL e5_acq (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: slack (setup +0.137 ns, hold +0.045 ns over every corner and mode),
``clocks`` (the ``clk`` port registers inside the window at every corner, clock pin slew under
150 ps), DRC, LVS, antenna, IR drop, equivalence, gate-level bench, crossings and power
(80.10 mW). ``runs/signoff.csv`` holds this run's figures. The one miss is a clock net: the
tree builder drove 16 leaf buffers from the first buffer below the peak sorter's port root,
which the kit's fanout limit of 8 forbids and which no repair touches on a clock net.
6029563 splits such nets in the round after routing.

Layout ``clean9`` (round after routing of 6029563 on ``clean8``)
----------------------------------------------------------------

6029563 splits each clock net over the fanout limit in the round after routing. The round
was run again on ``clean8``'s database in a copy of its clone brought to that commit::

   eco before: setup -0.485 ns, hold -0.029 ns, 1 slew and 1 load violations
   eco: clknet_0_clkroot_port5_2_clk_clk drove 16 loads, now 2 buffers
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 103 hold buffers.
   eco after: setup 0.098 ns, hold 0.041 ns, 0 slew and 0 load violations

The copy first sat one folder deeper than the flow's build, so the platform's ``klayout.lyt``,
whose LEF paths count from the DEF's folder, missed the SRAM LEFs, and the merged GDS placed
``u_fftd64`` and ``u_zoom1`` mirrored below the die (box from y = -180 um, found by
``make views-check``). The build was moved to the flow's depth and the GDS merged again. The
sign-off of ``clean9`` with the release bars passed (``release.rst``)::

   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: clean7, clean8 and clean9
   :header-rows: 1

   * - figure
     - clean7
     - clean8
     - clean9
   * - setup slack, every corner and mode
     - +0.150 ns (renamed copy)
     - +0.137 ns
     - +0.068 ns
   * - hold slack, every corner and mode
     - +0.001 ns (renamed copy)
     - +0.045 ns
     - +0.041 ns
   * - ``clk`` port skew at slow
     - 0.697 ns, 228 of 377 over
     - 0.274 ns
     - 0.264 ns, 0 of 377 over
   * - clock pin slew at typical
     - 124 ps
     - 89 ps
     - 88 ps
   * - clock nets over the fanout limit
     - none
     - 1 (16 loads)
     - none
   * - stage slack spread
     - 1.669 ns (renamed copy)
     - 0.960 ns
     - 0.985 ns
   * - power on the workload run, typical
     - 78.04 mW (renamed copy)
     - 80.10 mW
     - 80.15 mW
   * - static IR drop
     - 0.135% (renamed copy)
     - 0.110%
     - 0.110%
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

Commit c69b5e1 (layout ``clean10``, one uninterrupted run)
----------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of c69b5e1 ran from
22:36 to 00:36 without a stop and ended in ``SIGNOFF PASS`` with every project check passing.
It rebuilt ``clean9``: the round after routing printed the same lines, and the sign-off
report's figures are equal. The lines and the views are in ``release.rst``.

Commit aa1bdc3 (trial ``t1``: spares and metal revision ties)
-------------------------------------------------------------

``make signoff THREADS=12`` in a fresh clone of aa1bdc3, the first flow with spare clusters
and the revision ties (``spares.rst``). Its bench still expected the 1.0 value of ``ID``,
so ``bench``, ``gatesim``, ``coverage`` and ``mutants`` failed on that read alone::

   fail run/test=apb,seed=11: BENCH FAIL (1 errors in run apb), after: ERROR 2546.792 ns,
   cycle 293: reset value: 0x000 reads 0xe5ac0110, expected 0xe5ac0100
   PASS  lvs          14 of 14 items passed, 948 s
   PASS  drc          3 of 3 items passed, 2577 s
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 1.3116e+06, recorded as 1.2833e+06 (within 2.57e+04)
           fail setup_slack_ns: 0.36001, recorded as 0.067991 (within 0.174)
   SIGNOFF FAIL e5_acq (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record

Every layout check passed: ``structure``, ``equiv`` and ``rtl`` with the spares and no
configuration for them, ``slack`` at every corner and mode, ``electrical``, ``clocks``,
``ir``, ``lvs`` and ``drc``. ``record`` failed because the spares moved the cell area by
2.2% and setup moved by more than 2% of the period. Against ``clean10``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean10``
     - ``t1``
   * - setup slack, slow
     - +0.068 ns
     - +0.360 ns
   * - hold slack, fast
     - +0.041 ns
     - +0.028 ns
   * - ``clk`` port skew
     - 0.264 ns
     - 0.170 ns
   * - clock pin slew
     - 88.0 ps
     - 75.0 ps
   * - IR drop
     - 0.110%
     - 0.126%
   * - power
     - 80.15 mW
     - 80.76 mW
   * - cell area
     - 1,283,314 um2
     - 1,311,601 um2

``make spare-distance`` on its ``6_final.odb`` measured 96.0 um but failed, since
legalisation after placement had moved two clusters' cells to 48.8 and 41.0 um from their
centroids, over the 40 um that the check allows. 822d79d fixes the spares from the clock
tree step on. Its tree and global route also carried the port budget reference fault
described in ``spares.rst`` (fixed in f1faac5).

Commit 822d79d (layout ``rel11``)
---------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of 822d79d, from 07:04
to 08:46, with the reference pin and spare placement fixes of ``t1`` and the 1.1 bench. The
tree step now read +0.06 ns (``t1``: -0.78 ns, the false port budget misses), and the round
after routing ended at::

   eco after: setup 0.449 ns, hold 0.019 ns, 0 slew and 0 load violations

The sign-off failed on one check::

   FAIL  parasitics   0 of 3 items passed, 140 s
           fail slow_1p08V_125C: 1 of 78084 loaded nets have no or partial parasitics (unrouted or open?): spare_134_low
   PASS  lvs          14 of 14 items passed, 899 s
   PASS  drc          3 of 3 items passed, 916 s
   SIGNOFF FAIL e5_acq (not signed off): 28 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   spread 1.161 ns (butterfly_2 2.452 to butterfly_6 3.614), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 95.2 um (limit 100 um), 150 clusters, spare share 2.41%

The SPEF of the net holds two pieces, one from the tie to the buffer and nand2 inputs and
one joining the inverter and nor2 inputs, with no resistor between them. LVS passed, so the
layout is connected, and the router joined the second piece to the net through a pin shape
that the extraction does not use as a path. The round after routing's own extraction showed
the same two pieces. 0c94e0e makes the round extract once more before fill, list the nets
whose drivers ``report_parasitic_annotation`` calls partially annotated, and route them
again. On a copy of this layout, in a session that first ran the round's detailed route,
that found ``spare_134_low``, routed it again in one pass, and then found none::

   eco: 1 nets extract in pieces: spare_134_low
   eco: 0 nets extract in pieces:

``record`` passed here because a record run of its checks had renewed ``runs/signoff.csv``
in this clone while the command ran (``signoff run --record --only
bench,placement,exceptions,slack,goals,power,size,constrained,routing``, ``N/A record 18
figures were written to runs/signoff.csv``). That file was committed in c8dc62d.

Commit 0c94e0e (layout ``rel11b``)
----------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of 0c94e0e, from 08:40
(``runs/signoff.csv`` renewed on ``rel11``, and the round after routing routing again every
net that extracts in pieces). The round found the net of ``rel11`` and cleared it::

   eco: 1 nets extract in pieces: spare_134_low
   eco: 0 nets extract in pieces:
   eco after: setup 0.449 ns, hold 0.019 ns, 0 slew and 0 load violations

``parasitics`` then passed, but the database lost the router's patches::

   PASS  parasitics   3 of 3 items passed, 174 s
   FAIL  routing      5 of 9 items passed, 823 s
           fail rules/Min_Area/Metal2: 17196 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 4 items passed, 1176 s
           fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
   SIGNOFF FAIL e5_acq (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, faults

with 1,587 Min_Area markers on Metal3, 523 on Metal4 and 7 spacing markers on Metal2 besides.
The extraction that looks for pieced nets ran in the round's own session before the
database was written. The project checks passed as on ``rel11``. ed4b03f runs that extraction
on a written copy in a session of its own (``flow/eco_pieces.tcl``); on ``rel11``'s database it
listed ``spare_134_low``. It has not been run in a whole flow.

Commit b52bee4 (layout ``rel11c``)
----------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of b52bee4 (the round
after routing of ed4b03f, which looks for pieced nets in a session of its own) ran from 11:09
to 13:09 (2 h 0 min), beside a 19-minute ``.ci/run``. The round found the net of ``rel11``,
routed it again and found none left, with the patches kept::

   eco: 153 cells added, 866 nets to route again
   eco: 1 nets extract in pieces: spare_134_low
   eco: 0 nets extract in pieces:
   eco after: setup 0.449 ns, hold 0.019 ns, 0 slew and 0 load violations

Every check passed but ``parasitics``, whose three corners now passed and whose one failed
item is the pending row itself::

   FAIL  parasitics   3 of 4 items passed, 143 s
           fail pending/*: nothing fails under the pending row e5_acq:parasitics: remove the row
   PASS  routing      6 of 6 items passed, 704 s
   PASS  lvs          14 of 14 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL e5_acq (not signed off): 28 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   spread 1.161 ns (butterfly_2 2.452 to butterfly_6 3.614), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 95.2 um (limit 100 um), 150 clusters, spare share 2.41%

Its figures equal ``rel11``'s to the digit (setup 0.50418 ns, hold 0.019311 ns, 80.798 mW,
1.3108e+06 um2 of cells), and its base fingerprint equals ``eco/base.fingerprint`` (cells
197210, sha256 72348d7c...), so the placement and the base layers are ``rel11``'s and only the
wires of ``spare_134_low`` and their neighbours differ. 20a9be0 removes the pending row.
On this layout ``signoff run --record --only
bench,placement,exceptions,slack,goals,power,size,constrained,routing`` wrote the same
``runs/signoff.csv`` as on ``rel11`` (no line differs), and ``make views`` and ``make
views-check`` passed (``views-check PASS``).

Commit 20a9be0 (layout ``rel11d``, release 1.1)
-----------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of 20a9be0, with an
empty build folder, ran from 13:23:01 to 15:08:54 (1 h 45 min 53 s), beside the flop trial of
``eco_trial.rst`` on three threads for its first 80 minutes. The round after routing printed
the same lines as ``rel11c``'s::

   eco: 153 cells added, 866 nets to route again
   eco: 1 nets extract in pieces: spare_134_low
   eco: 0 nets extract in pieces:
   eco after: setup 0.449 ns, hold 0.019 ns, 0 slew and 0 load violations

and the sign-off and the project checks gave::

   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 183 s
   PASS  constrained  19 of 19 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 377 s
   PASS  sdc          21 of 21 items passed, 393 s
   PASS  macros       23 of 23 items passed, 515 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  coverage     4 of 4 items passed, 580 s
   PASS  power        4 of 4 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  routing      6 of 6 items passed, 682 s
   PASS  rtl          6 of 6 items passed, 721 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  lvs          14 of 14 items passed, 960 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   spread 1.161 ns (butterfly_2 2.452 to butterfly_6 3.614), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 95.2 um (limit 100 um), 150 clusters, spare share 2.41%

The make target ended with status 0. ``lock`` is not applicable in a clone, which has no
locked limits beside it. Every sign-off figure equals ``rel11``'s but the bench's simulation
time (setup 0.50418 ns, hold 0.019311 ns, 80.798 mW, 1.3108e+06 um2 of cells, lines 99.65%,
branches 99.63%, mutants 90% and 90%). ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are
byte for byte those of ``rel11c``, and its base fingerprint equals ``eco/base.fingerprint``.
``make layout-picture`` and ``make spare-picture`` on its ``6_final.odb`` drew PNG files byte for
byte equal to ``runs/routed.png`` and ``runs/spares.png``, drawn from ``rel11`` before.

Commit b56e86d (layout ``rel11e``, release 1.1.1)
-------------------------------------------------

b56e86d adds the reset rule (``scripts/reset_rule``) and the white-box runs
(``tests/whitebox/``) to the project checks of ``make signoff``, and changes no RTL, flow
script, constraint or sign-off setting. ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in
a fresh clone of b56e86d, with an empty build folder, ran from 17:08:37 to 18:48:07 (1 h 39 min
30 s), beside ``tests/mutants/run`` on three jobs for its first 16 minutes and ``.ci/run`` on
three threads from 17:26 to 17:46. The round after routing printed the lines of ``rel11d``
again (``153 cells added, 866 nets to route again``, ``1 nets extract in pieces:
spare_134_low``, then 0, ``setup 0.449 ns, hold 0.019 ns, 0 slew and 0 load violations``),
and the sign-off and project checks gave::

   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  corners      12 of 12 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 151 s
   PASS  constrained  19 of 19 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 308 s
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  sdc          21 of 21 items passed, 319 s
   PASS  power        4 of 4 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  macros       23 of 23 items passed, 555 s
   PASS  coverage     4 of 4 items passed, 560 s
   PASS  routing      6 of 6 items passed, 567 s
   PASS  rtl          6 of 6 items passed, 610 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  lvs          14 of 14 items passed, 824 s
   PASS  drc          3 of 3 items passed, 845 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   RESET RULE PASS: 9489 flop bits, 9487 with an asynchronous reset, 2 named exceptions
   WHITEBOX PASS: 12 runs
   spread 1.161 ns (butterfly_2 2.452 to butterfly_6 3.614), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 95.2 um (limit 100 um), 150 clusters, spare share 2.41%

The make target ended with status 0. Every sign-off figure is ``rel11d``'s (setup 0.504183
ns, hold 0.019311 ns at fast and 0.148978 ns at slow, 80.798 mW with 38.54 mW in the clock
network, IR drop 0.126%, utilization 60.47%, lines 99.65%, branches 99.63%, mutants 90% and
90%). ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are byte for byte those of ``rel11d``.
``6_final.gds`` differs from ``rel11d``'s only in its time stamps: KLayout's ``strmcmp`` finds
no difference between the two (exit status 0), and on ``rel11d`` against the flop trial's GDS
it lists the moved vias and exits with 1.

Commit 10ef1f1 (layout ``rel12b``, release 1.2 candidate)
---------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of 10ef1f1, from 02:57 to
04:47 (the GDS at 04:13). Sign-off ended ``SIGNOFF FAIL e5_acq (not signed off): 25 passed;
failed: mutants, slack, clocks, electrical`` (``release.rst``, Release 1.2 candidate). The project
checks ran after it in the same run::

   XCHECK PASS
   RESET RULE PASS: 9489 flop bits, 9487 with an asynchronous reset, 2 named exceptions
   WHITEBOX PASS: 12 runs
   GATE CHECK PASS
   GATE PROOF PASS
   FAIL stage slack: spread 1.339 ns exceeds 1.30 ns
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE FAIL 2 problems, largest distance 157.4 um (limit 100 um)

The stage slack spread is 1.339 ns, from twiddle_3_reduce at 2.242 ns to butterfly_6 at
3.581 ns, against 1.161 ns in 1.1; the lowest stage sits 0.26 ns below the flow's 2.5 ns stage
target after the round after routing. All eight scan chains shifted every bit (1,205 flops in
chain 0, 672 in the ``pclk`` chain 7). The clock channels kept every pin within 150 ps at
typical (128 ps at worst).

The spare distance failed on the fix that let the round after routing finish. Cluster 122's
tie net ``spare_122_low`` extracted in pieces after each reroute, and the round moved
``spare_122_inv/A`` to ``spare_122_low_flop`` (``40329d2``). Sign-off's ``parasitics`` then
passed, but ``make spare-distance`` holds each spare input to the tie that the specification's
table gives it, so it counts cluster 122 as incomplete, and 524 logic cells near it are farther
than 100 um from a complete cluster (157.4 um at most). That fix must be replaced by one that
keeps the cluster's wiring, or the table and the check must allow any tie of the cluster, which
is a change of the specification. Neither is done.

Layouts of the mended RTL
-------------------------

Layout ``b`` is the RTL of the reset crossing mend with the flow of ``8efa164`` (stage setup
target 2.8 ns), built by ``make final THREADS=11`` in a clean checkout (48 min of flow). Its
sign-off, with the files of ``136dfa7``, failed ``routing`` and ``clocks``::

   fail rules/Min_Area/Metal2: 8577 in .../routing/violations.txt: _006047_ at 238.560 420.420 um, ...
   fail slew/func/typ_1p20V_25C: 269.78 ps (at most 150), u_fftd128.dout[10]$_DFF_PN0_/CLK; 6 of 9142 pins over

The Min_Area markers (9,789 on Metal2 to Metal4) came from the extraction that the round after
routing ran after its own route (``09dc8d8``): ``extract_parasitics`` drops the router's
patches from the database that it extracts, and on ``b`` that round changed nothing after it,
so nothing was routed again. The round now extracts a copy in a session of its own
(``be2725a``). The slew was on six registers of ``u_fftd128.dout`` north of the macro, which a
mouth buffer in the delay channel drove from 650 um away; ``make clock-channels`` also found two
tree nets across ``u_fftd128``, whose mouth buffers the tree step had legalized back under the
macro's end. The round now moves such mouth buffers beyond the macro and puts loads that are
over 150 ps at slow and more than 200 um from their driver behind a buffer of their own
(``eafa26e``, ``e713d3d``). Setup +0.204 ns and hold +0.032 ns after ``b``'s round;
``make stage-slack`` read 1.154 ns on its slow SPEF.

Layout ``m2`` is ``b`` with the round after routing of ``e713d3d`` run again on its
``5_3_fillcell.odb`` (``make final THREADS=10``, the round and the final report in 13 min)::

   eco: 17 clock pins over 0.150 ns at slow
   eco: clkmouth_delay_u_fftd128_dout_clk moves 108.00 um beyond u_fftd128
   eco: clkmouth_delay_clknet_3_0_0_u_bist_mux_g_group_1_u_return_gate_gclk_regs moves 111.84 um beyond u_fftd128
   eco: 6 loads of clkmouth_delay_clknet_2_0_leaf_u_fftd128_dout_clk_regs_clk over the slew limit move behind clkslew_1 at (251.3 344.0)
   eco: 3 clock slew buffers
   eco after: setup 0.168 ns, hold 0.036 ns, 0 slew and 0 load violations

``make signoff THREADS=12`` in the same checkout then ran sign-off and the project checks on it.
Sign-off ended ``SIGNOFF FAIL e5_acq (not signed off): 28 passed; failed: record``, since
``runs/signoff.csv`` still held release 1.1.1's figures (power 80.798 mW against 43.289, setup
+0.504 against +0.019 ns, cell area and wire length). Every other check passed: setup +0.0187
ns at slow (``bist_men`` to ``u_bist_mux.edge_mask[26]``), hold +0.0364 ns at fast and +0.126 ns
at slow, ``clk`` port skew 0.300 ns and ``pclk`` 0.114 ns, clock pin slew 118 ps at typical,
IR drop 0.085%, routing, DRC, LVS, mutants 26 of 30 and 18 of 20.

With ``runs/signoff.csv`` written from ``m2`` (``signoff run --record --only
bench,placement,exceptions,slack,goals,power,size,constrained,routing`` in its own out folder)
and committed in ``a9e28a0``, ``signoff run -j 10`` in the repository's checkout of ``a9e28a0``,
on the same layout, ended::

   SIGNOFF PASS e5_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed in it, and ``record`` compared 26 figures. The project checks of ``m2``'s
``make signoff`` all passed::

   XCHECK PASS
   RESET RULE PASS: 9531 flop bits, 9529 with an asynchronous reset, 2 named exceptions
   RESET CROSSINGS PASS: 25 crossings listed, 7 crossings into sync_2ff first stages, 25 list entries
   WHITEBOX PASS: 12 runs
   GATE CHECK PASS
   GATE PROOF PASS
   spread 1.177 ns (butterfly_5 2.514 to rotator_lower 3.691), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 93.7 um (limit 100 um), 149 clusters, spare share 2.52%

The clock channels read 119 ps at worst at typical on the flow's SPEF. ``m2`` was not built by
one uninterrupted run from a clean clone, and the release bars were not applied.

Commit 90e0f5c (layout ``m2``, one uninterrupted run)
-----------------------------------------------------

``make signoff THREADS=12`` in a fresh clone of ``90e0f5c``, with an empty build folder, ran
from 18:53:00 to 20:43:42 (1 h 50 min 42 s) with no other run beside it: the flow to the GDS
until 19:41, sign-off until 20:15, then the project checks. ``90e0f5c`` holds the RTL, flow,
constraints and sign-off files of ``a9e28a0``; the commits between them change documents only.
The make target ended with status 0. The round after routing printed::

   eco before: setup 0.167 ns, hold -0.171 ns, 1 slew and 0 load violations
   eco: 328 cells added, 648 nets to route again
   eco: 0 nets extract in pieces:
   eco after: setup 0.168 ns, hold 0.036 ns, 0 slew and 0 load violations

Its ``5_2_route.odb``, ``5_3_fillcell.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``
are byte for byte those of ``m2``, which was assembled from a flow at eleven threads and a
round after routing at ten, so this run rebuilt ``m2``. Its ``4_cts.odb`` equals that of
``b``; its ``5_1_grt.odb`` differs in bytes from ``b``'s, with the same repair lines in the
log. ``strmcmp`` (KLayout) found the two ``6_final.gds`` files equal (exit 0; it exits 1 with
``ERROR: Layouts differ`` against ``rel11e``'s GDS); their bytes differ in the time stamps.
Sign-off::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    3 of 3 items passed, 77 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  corners      12 of 12 items passed, 149 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  crossings    6 of 6 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 282 s
   PASS  constrained  19 of 19 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 283 s
   PASS  sdc          21 of 21 items passed, 295 s
   PASS  coverage     4 of 4 items passed, 506 s
   PASS  routing      6 of 6 items passed, 511 s
   PASS  macros       23 of 23 items passed, 584 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  lvs          14 of 14 items passed, 828 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS e5_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not applicable (no frozen item, no
rebuilt view, no hardened block, no listed fault). ``record`` compared the figures with
``runs/signoff.csv`` of ``a9e28a0``, written from ``m2``, and each equals it: setup
+0.018742 ns at slow, hold +0.036388 ns at fast and +0.126221 ns at slow, 43.289 mW,
1,236,967 um2 of cells, 4,247,946 um of wire, lines 99.66%, branches 99.52%, mutants 86.7% and
90%, ``clk`` port skew 0.300 ns, clock pin slew 117.8 ps, IR drop 0.085%. The project checks
of the same run::

   XCHECK PASS
   RESET RULE PASS: 9531 flop bits, 9529 with an asynchronous reset, 2 named exceptions
   RESET CROSSINGS PASS: 25 crossings listed, 7 crossings into sync_2ff first stages, 25 list entries
   WHITEBOX PASS: 12 runs
   GATE CHECK PASS
   GATE PROOF PASS
   spread 1.177 ns (butterfly_5 2.514 to rotator_lower 3.691), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout
   SPARE DISTANCE PASS largest distance 93.7 um (limit 100 um), 149 clusters, spare share 2.52%

This is the sign-off of ``main``. The release bars were not applied, and ``make views``,
``make views-check`` and ``make power`` were not run on this build.
