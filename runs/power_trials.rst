Power trials for release 1.2
============================

These are scratch runs to the clock tree step, never released, that support the release 1.2
plan of ``doc/power.rst``. Each starts from the release 1.1.1 build (``rel11e``, commit
``b56e86d``) and changes the clock tree step, or synthesis as well, in a copy of the checkout.
``runs/power_trials/run TRIAL PLACED OUT`` repeats them: it applies
``runs/power_trials/dead_clock_cells.patch`` to ``flow/cts.tcl``, gives the tree builder its
buffer list through ``CTS_ARGS``, and for ``t2`` adds ``runs/power_trials/synth_clockgate.tcl``
as ``SYNTH_CANONICALIZE_TCL``. ``t1`` and ``t1b`` start from ``rel11e``'s ``3_place.odb``,
``t2`` from synthesis. Four threads each. Run again through the script, ``t1`` gave a
``4_1_cts.odb`` with the same hash as the first run (``9695b751431f7c1b090b``).

Power was computed with ``make power POWER_ODB=.../4_cts.odb`` at commit ``9aa61d9`` (``t1c``
by the trial script of ``9eae474`` on a copy of ``d7eb81b``, whose power scripts differ only
in failing on a pin without activity), at the
placement estimate (``scripts/power/placement_rc.tcl``), for each trial and for ``rel11e``'s
own ``4_cts.odb`` (``cts_base``). The tables are in ``runs/power/cts_*/``. Timing figures are
the tree step's own ``report_worst_slack`` lines at the slow corner, port registers come from
``make port-registers`` (slow, placement estimate) and clock pin slews from
``make clock-channels`` (typical, and ``CORNER=slow``, placement estimate). The script writes
the typical corner only; the slow-corner slews were run by hand on the same databases.

The trials
----------

``t1``
   The tree builder gets ``-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}`` and
   ``-dont_use_dummy_load``, and after the last repair of ``flow/cts.tcl`` every clock buffer or
   inverter whose output drives nothing is removed, until none is left. It used ``buf_8``
   throughout and removed 159 cells: the macro tree's balancing chains that the SRAM taps left
   without loads, and the repair buffers on them.
``t1b``
   ``t1`` with ``-buf_list {sg13g2_buf_2 sg13g2_buf_4}``. It used ``buf_4`` throughout and
   removed 118 cells.
``t1c``
   ``t1`` with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -tree_buf sg13g2_buf_8
   -sink_clustering_buffer sg13g2_buf_4``: ``buf_8`` tree and delay buffers, ``buf_4`` leaf
   buffers. It removed 154 cells. It was run later than the others, through the script alone,
   after the review of the plan asked for a tree that keeps the slew at the slow corner.
``t2``
   ``t1``'s tree, and Yosys clock gating when the design is read: ``proc``, ``opt_dff``, the
   flops split into bits, and ``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
   -min_net_size 4``. Synthesis kept 163 ``sg13g2_slgcp_1``, 157 of them new. The gates' test
   enables are tied low, so this netlist has no working scan chain through them. The tree step
   removed 289 cells that drive nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - ``cts_base``
     - ``t1``
     - ``t1b``
     - ``t1c``
     - ``t2``
   * - power, whole run, mW
     - 81.309
     - 63.736
     - 57.353
     - 60.406
     - 41.447
   * - clock network (tree and gates), mW
     - 39.399
     - 21.872
     - 15.458
     - 18.651
     - 14.361
   * - registers, mW
     - 32.080
     - 32.001
     - 31.795
     - 31.852
     - 17.423
   * - capture phase, mW
     - 44.82
     - 32.28
     - 27.81
     - 30.50
     - 9.07
   * - search phase, mW
     - 112.19
     - 90.69
     - 82.84
     - 86.14
     - 69.39
   * - tree cells and gates
     - 2,843
     - 2,167
     - 2,208
     - 2,179
     - 3,353
   * - clock net pins and wire, pF
     - 71.3 and 50.5
     - 46.2 and 47.1
     - 36.3 and 47.5
     - 40.7 and 46.9
     - 56.6 and 62.3
   * - worst slack after the tree step, setup and hold, ns
     - +0.06, -0.02
     - +0.05, -0.05
     - -0.04, -0.20
     - +0.04, -0.27
     - -0.00, -0.12
   * - hold buffers of the tree step
     - 1,218
     - 1,370
     - 840
     - 1,358
     - 1,680
   * - cell area, utilization
     - 1,999,368 um2, 60%
     - 1,941,794 um2, 58%
     - 1,939,011 um2, 58%
     - 1,931,477 um2, 58%
     - 1,901,362 um2, 57%
   * - worst register clock pin slew, typical
     - 98 ps
     - 89 ps
     - 154 ps, 1 pin over 150
     - 90 ps
     - 358 ps, 27 pins over 150
   * - worst register clock pin slew, slow
     - 112 ps
     - 123 ps
     - 229 ps, 9 pins over 150
     - 130 ps
     - 369 ps, 27 pins over 150
   * - mean ``clk`` register arrival, slow
     - 4.016 ns
     - 4.069 ns
     - 5.420 ns
     - 4.261 ns
     - 5.184 ns
   * - port registers against the mean
     - -0.001 to +0.110 ns
     - +0.056 to +0.350 ns
     - -0.104 to +0.378 ns
     - -0.218 to +0.309 ns
     - -1.257 to +0.240 ns

From ``runs/power/cts_t1/whole.txt``::

   kind                cells     mW  uW/cell                            masters
   tree_buffer           834  9.702     11.6                          buf_8:834
   leaf_buffer          1144  9.736      8.5                         buf_8:1144
   delay_buffer           82  0.910     11.1                           buf_8:82

and from the tree step of ``t2``::

   worst slack max -0.00
   worst slack min -0.13
   cts: removed 289 clock cells that drive nothing
   worst slack max -0.00
   worst slack min -0.12

``cts_base`` gives 81.309 mW where sign-off gives 80.798 mW for the routed ``rel11e``, and
39.399 mW of clock network against 38.543. The projections of ``doc/power.rst`` scale each
trial's clock network by 0.9783 and the rest by 1.0082 (42.255 over 41.910 mW).

In ``t2`` the worst clock pins sit right behind new gates, where a ``slgcp_1`` drives its bank
without a tree (``u_bist_mux.fftd_bist_bm[3]``, 358 ps), and the early port register is an
unnamed flop of ``t2``'s netlist, 1.257 ns before the mean. The tree step removed more dead
cells in ``t2`` (289), and the removal moved hold from -0.13 to -0.12 ns; in ``t1b`` it moved
hold from -0.13 to -0.20 ns, and in ``t1c`` from -0.11 to -0.27 ns, since the removed loads had
slowed some branches that the hold repair had balanced.

Global route of ``t1``
----------------------

``t1`` was taken on through the flow's global route step (``do-grt``, four threads) in the
copy that ``runs/power_trials/run`` made, to see the repairs that follow the removal of the
dead cells. Nothing crashed. Against ``rel11e``'s own global route step (5_1_grt.log):

.. list-table::
   :header-rows: 1

   * -
     - ``rel11e``
     - ``t1``
   * - overflow
     - 0
     - 0
   * - wire length
     - 5,714,532 um
     - 5,680,080 um
   * - setup after repair (flow, stage targets included)
     - +0.051 ns
     - +0.050 ns
   * - hold buffers of the repair
     - 494
     - 588
   * - worst hold after repair
     - +0.050 ns
     - -0.120 ns

One hold endpoint was left::

   final |       0 |     588 |            0 |    +0.5% |  -0.120 |  -0.120 | u_fft.u_delay2.pack[2]$_DFFE_PN0P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It is a scan input, whose path the repair could not lengthen within its limits. The routed
flow repairs hold once more after routing (``flow/eco.tcl``), which this trial did not reach.

Trial ``t2c``
-------------

``t2c`` is ``t2``'s synthesis with ``t1c``'s tree, run later through the script alone
(``runs/power_trials/run t2c``, five threads, on a copy of ``c1d3d5e``). At the
placement estimate it comes to 39.741 mW, with 12.671 mW of clock network and 17.356 mW of
registers, and 8.78 mW in the capture phase. The tree step ended at -0.05 ns setup and
-0.12 ns hold (-0.14 before the dead cells went, 305 removed), with 1,766 hold buffers and
1,895,645 um2 of cells (57%). Clock pins reach 358 ps at typical and 369 ps at slow, 27 of them
over 150 ps, all behind new gates, and one port register sits 1.284 ns before the mean
(``runs/power/cts_t2c/``).

What was not run
----------------

No trial was routed, so there is no routed timing, no sign-off and no
equivalence, scan, mutant or DRC result for any of them. ``t2``'s netlist cannot pass the
scan shift simulation, since its gates' test enables are tied low. The activity of each trial
comes from the workload run on its own ``4_cts.odb`` netlist, which passed the bench
(``BENCH PASS``) in every case. Power is at the placement estimate, and routing will add clock
wire that the scaling from ``cts_base`` assumes to be the same in every trial. ``t1c`` was not taken through global route.
