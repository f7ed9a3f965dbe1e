First layout of the full design
===============================

The full RTL was synthesized, placed and given a clock tree with the flow in ``flow/``.
Synthesis gave 126,636 cells. Without the synthesis buffers and with every flop a scan flop
there are 60,768 cells of 1,028,478 um2, beside 706,378 um2 of SRAM, which fixed the core at
2310.24 by 1443.96 um (``make outline``)::

   outline: with scan flops 60768 cells, 1028478 um2
   outline: core 2310.24 x 1443.96 um (382 rows of 4813 sites), 1.600:1, utilization 52.01%

Floorplan
---------

The channel report of the macro stage shows the zoom channel nearly full, since the zoom
store and reader hold eight candidate registers of 16-bit I/Q values each. Their cells spill
toward the center, which is where the plan puts stage 3::

   floorplan: channel record     784.5 x 128.9 um, placeable    101088 um2, units     19677 um2 (19.5%)
   floorplan: channel delay      784.5 x 131.1 um, placeable    102845 um2, units     31213 um2 (30.3%)
   floorplan: channel product    416.6 x 129.6 um, placeable     53997 um2, units     23827 um2 (44.1%)
   floorplan: channel zoom       416.6 x 128.9 um, placeable     53688 um2, units     46519 um2 (86.6%)

The first grid had horizontal Metal5 straps over the cells. pdngen then left every rail
within about 8 um of a strap without a via stack to TopMetal1 and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 79.1600) - (1901.2800, 94.7200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Narrower straps placed over rails of their own net gave the same result, so the core grid is
now Metal1 rails joined directly to TopMetal1, and Metal5 is used only by the SRAM grids. Every
SRAM supply pin shape is crossed by a strap of its net (200 of 200 on each 512x64 and 64x64
macro), and both nets pass ``check_power_grid``. IR drop has not been analyzed.

Placement
---------

Setup is met after placement, with the candidate port's ready input as the worst path
(``cand_ready`` to ``u_peak_sort.cand_data[56]``, four gates and three buffers after 5.65 ns of
input delay, fanout 70). The placer's routability estimate overflows 14% of its tiles, so
global routing is the next risk to look at.

Timing-driven placement keeps buffers that had no supply connection, which the CI check found
(12,218 open supply pins at ``3_3_place_gp``). ``flow/place.tcl`` now runs ``global_connect``
after stitching.

Clock tree and SRAM taps
------------------------

The tree builder gave the SRAM clock pins about the registers' arrival (3.3 to 3.7 ns against
a mean of 3.39 ns), so every SRAM input missed hold. ``flow/sram_clock.tcl`` moves each macro
clock pin to a tree net that arrives 0.6 ns earlier::

   sram clock: u_fftd64.u_mem/A_CLK from delaynet_26_clk to clknet_3_0_0_clk_regs, arrival 3.713 ns, target 2.792 ns
   sram clock: u_fftd64.u_mem/A_CLK arrives at 2.734 ns, registers at 3.392 ns

.. list-table::
   :header-rows: 1

   * - after the tree
     - without taps
     - with taps
   * - hold endpoints before repair
     - 1,943
     - 905
   * - hold buffers inserted
     - 2,016
     - 809
   * - setup WNS reported by the flow
     - +0.030 ns
     - +0.010 ns

A slow-corner session of its own (``scripts/report_placed.tcl``) reads WNS -0.136 ns and TNS
-1.465 ns on the tree database, all on ``cand_ready`` paths. Routing, extraction and the
sign-off timing have not run.
