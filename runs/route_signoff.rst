Routing and first sign-off of the full design
=============================================

The ``base`` variant was routed from the tree database described in ``route_full.rst`` and
streamed to GDS, and the whole sign-off ran on it.

Power grid
----------

The plan asks for horizontal Metal5 straps over the cells between the Metal1 rails and the
vertical TopMetal1 straps. We tried them again with each strap centred on a rail of its own
net (2.2 um and 1.0 um wide, a VDD and VSS pair every 75.6 um), with and without a Metal5 to
TopMetal1 connection and with a Metal1 to Metal5 connection. Every variant stopped the same
way, with 19 channels of which this is the first::

   [WARNING PDN-0178] Remaining channel (10.0800, 113.1800) - (1901.2800, 132.5200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each channel spans the six rails within two rows of a strap pair, whatever the strap width.
pdngen drops the Metal1 to TopMetal1 via stacks of those rails, because the stacks would pass
through the Metal5 layer of the straps, and it cannot repair the channel since the only layer
it could add there is Metal5 itself. Metal5 and Metal1 are both horizontal, so a Metal5 strap
can reach the rails only through the same stacks at the TopMetal1 crossings, and it adds no
path of its own between a rail and the supply pins. We therefore kept the grid of the first
layout: Metal1 rails joined by via stacks to TopMetal1 straps of 2.2 um every 75.6 um, which
are the block's pins, and Metal5 only in the SRAM grids.

Static drop was measured with ``scripts/ir_drop.tcl`` on the tree database, at the typical
corner, with every input and register output toggling in a fifth of the cycles and the
supply fed over the whole TopMetal1 straps, as sign-off feeds it::

   Total                1.3735e-01 3.6515e-02 1.8476e-05 1.7389e-01 100.0%
   Net              : VDD
   Worstcase IR drop: 2.02e-03 V
   Percentage drop  : 0.17 %
   Net              : VSS
   Worstcase IR drop: 1.03e-03 V
   Percentage drop  : 0.09 %

That is 174 mW and a drop of 0.17% against the limit of 3% per rail.

Detailed routing
----------------

Detailed routing of ``base`` took 25 min 45 s at 8 threads. The first pass went from 18,332
markers to none in six iterations (13 min 34 s). Antenna repair then found 29 and later 2
violations, inserted 66 and 4 diodes, and each time routed again to no marker::

   [INFO DRT-0199]   Number of violations = 18332.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 29 antenna violations.
   [INFO GRT-0015] Inserted 66 diodes.
   [INFO ANT-0002] Found 0 net violations.

Global routing before it had already inserted 181 diodes and 205 jumpers. Fill took 123,819
filler cells without decaps. The final database holds 74,029 cells of 1,226,723 um2 beside
706,378 um2 of SRAM, 57.9% of the core.

Timing after routing
--------------------

A slow-corner session on the flow's own extraction read setup -0.682 ns and hold -0.209 ns,
where global routing had read +0.015 ns for both. The worst setup path ends in a gate north
of ``u_fftd128`` that drives one load in the delay channel::

     6   0.035    0.188    0.300    7.711 v place13681/X (sg13g2_buf_1)
     1   0.283    3.626    2.763   10.474 ^ _222273_/Y (sg13g2_a22oi_1)
     2   0.039    0.903    1.370   11.844 v _222275_/Y (sg13g2_inv_1)

Its driver sits at (291.8, 412.0) and its load at (290.4, 166.3), so the wire runs round the
column's east end, about 1.3 mm, and carries 283 fF (317 fF in sign-off's extraction). Neither
placement nor repair saw that length, because both estimate the wire as the straight line
through the macro. The hold misses are scan and BIST connections into the delay channel,
whose tree branch also comes round the macro.

A repair round on the routed database with sign-off's parasitics (``flow/eco_repair.tcl``,
variant ``eco1``) showed how far repair can go there. It could not buffer those nets::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _222045_/Y
   final |  0 |  25 |  0 |  0 |  27 |  +0.0% |  -0.415 |  -20.5 |  -1.0 |  4 | u_fft.u_delay2.hold\[0\]

Sizing took setup from -1.29 ns to -0.415 ns and 508 hold cells took hold to +0.030 ns before
the round was stopped in its detailed routing, because the RTL had moved on meanwhile.

Sign-off of ``base``
--------------------

The whole run (``signoff run signoff/e5_acq.toml -j 8 --record``) started on the ``base``
GDS. That layout was synthesized before the register cuts of the transform, code multiply
and resampler landed, so every check that compares it with the present RTL or bench fails for
that alone. The results per check were:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, placement, antenna, equiv, bench, crossings, parasitics, corners,
       grid, constrained, exceptions, sdc, routing, macros, lvs, drc (43 min, main and extra
       rules, density not checked), goals
   * - fail, layout
     - slack, electrical, clocks
   * - fail, layout older than the RTL
     - gatesim, rtl, power and ir (the workload fails on the final netlist)
   * - fail, bench
     - coverage (branches 88.7%), mutants (24 of 30)
   * - fail, configuration
     - structure (``apb_pready`` is tied high and ``apb_paddr[1:0]`` is unread, as the
       interface states; both are now listed under ``[[allow]]``)

The run took 45 minutes and ended with::

   SIGNOFF FAIL e5_acq (not signed off): 19 passed; failed: coverage, gatesim, rtl, structure, power, ir, slack, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` from this layout, which must be written again from the
rebuilt one. The tool's own lines for the layout failures::

   FAIL  slack        29 of 36 items passed, 263 s
           fail setup/func/slow_1p08V_125C: -1.2918 ns (at least 0), u_fft.u_stage1.out_re[1]$_DFF_PN0_/Q to u_fft.u_delay2.hold[0]$_DFFE_PN0N_/D; 6 of 18357 endpoints miss, by 4.934 ns in all
           fail hold/func/fast_1p32V_m40C: -0.17758 ns (at least 0), u_fft.u_delay2.leaving[18]$_DFF_PN0_/Q to u_bist_mux.fftd_return[17]$_DFFE_PN0P_/SCD; 415 of 17908 endpoints miss, by 20.41 ns in all
   FAIL  electrical   7 of 19 items passed, 250 s
           fail slew/func/slow_1p08V_125C: 116 pins over; worst _221981_/A2 5.528 ns (at most 2.507), _222307_/A1 5.528 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 144 pins over; worst _221880_/Y 479.2 fF (at most 300), place13662/X 477.5 fF (at most 300)
   FAIL  clocks       14 of 16 items passed, 575 s
           fail slew/func/typ_1p20V_25C: 354.78 ps (at most 150), u_capture.partial[18]$_DFFE_PN0P_/CLK; 40 of 8488 pins over

All three come from the west column. The nets and tree branches that join logic north of
``u_fftd128`` or south of ``u_rec1`` to their channels run round the column's east end, and
nothing before extraction sees their length. The power grid, routing, antennas and LVS are
clean. Every miss stands in ``signoff/pending`` with its figure.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, the netlist, the SPEF, both SDC files and a
Liberty view for each of the slow and fast corners, each from a session with only its own
corner loaded (``cand_valid`` clock-to-output 3.94 ns slow and 1.74 ns fast at the smallest
load). The views in ``build/views`` are those of ``base`` and are older than the RTL.

Rebuild from the present RTL
----------------------------

Variant ``r2`` ran the same flow from synthesis of the present RTL: 53.0% at the floorplan,
+0.28 ns and +0.03 ns after the tree, no overflow at global route (5.96 m), +0.006 ns and
+0.023 ns after repair there, 27 min 59 s of detailed routing to no marker, and 76,552 cells
of 1,262,343 um2 (59.0% with the SRAMs). Hold cells by group are record 9, delay 49, product
20, zoom 0 and 833 elsewhere (911). Its sign-off (``-D variant=r2``, out folder
``build/signoff/e5_acq.r2``) passed structure, equiv, placement, antenna, grid, crossings,
parasitics, corners, constrained, exceptions and sdc in its first six minutes, and failed
the same three layout checks as ``base``::

   fail setup/func/slow_1p08V_125C: -1.5611 ns (at least 0), u_fft.u_delay2.leaving[1]$_DFF_PN0_/Q to u_fft.u_delay2.hold[10]$_DFFE_PN0N_/D; 27 of 19486 endpoints miss, by 13.99 ns in all
   fail hold/func/fast_1p32V_m40C: -0.28535 ns (at least 0), u_fft.u_delay2.hold[0]$_DFFE_PN0N_/Q to u_fftd64.dout[1]$_DFFE_PN0P_/SCD; 431 of 19037 endpoints miss, by 25.93 ns in all
   fail slew/func/slow_1p08V_125C: 132 pins over; worst _238502_/A2 5.341 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 384.1 ps (at most 150), u_capture.partial[0]$_DFFE_PN0P_/CLK; 53 of 9052 pins over

Its drc, lvs, gatesim, rtl, power and ir were still running when this record was written.
The next step is placement, not repair: the logic that feeds the delay and record channels
has to sit in them, or the tree and those nets have to be buffered from the channel mouth.
