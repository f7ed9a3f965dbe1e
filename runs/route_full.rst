Global routing of the full design
=================================

We took the tree database of the first layout (``pre`` below) into global routing at 8
threads, found where it overflowed, changed placement and global-route capacity, and
rebuilt the design from the peak sort fix of the candidate port onwards (``base``). This
record covers the path to a routable database. Routing, sign-off and the grid are in
``route_signoff.rst``.

Overflow on the first tree
--------------------------

Global routing of the first tree ended with 431 overflows after 30 congestion iterations,
most of them on Metal4 (stage took 5 min 49 s, of which 141 s were pin access)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          239783        112603           46.96%             0 /  1 / 50
   Metal3          420303        208237           49.54%             1 /  0 / 33
   Metal4          594322        110123           18.53%             0 /  1 / 326
   Metal5          714362        132130           18.50%             3 /  0 / 22
   Total          1968770        563093           28.60%             4 /  2 / 431
   [ERROR GRT-0116] Global routing finished with congestion.

The usage is low overall. Of the 431 overflows, 375 sit on gcells whose vertical capacity is
zero, in a band over ``u_fftd128`` from x = 50 to 550 um. The SRAMs block Metal1 to Metal4,
and the west macros start at the core's west edge, so a vertical route over one has nowhere
to go but round the column's east end, up to 780 um away. The congestion report names 46
nets there, among them ``d128_men``, ``d128_wen``, ``fftd_bist_din[*]`` and stage 1 outputs.
Their drivers sat north of the macro while its pins face south, for example::

   net d128_wen
      u_fft.u_delay1.mem_wen$_DFF_PN0_   Q       OUTPUT (399.9 334.9)
      u_fftd128.u_mem                    A_WEN   INPUT  (399.7 226.9)

We counted the nets that have pins on both sides of a west macro within its width: 213
across ``u_fftd128`` and 181 across ``u_rec1``. The congestion iterations did not converge
(overflow 2,558, 860, 195, 507, 408 and 431 at iterations 5 to 30), and the router of
``global_route -use_cugr`` still left 324 overflows on the same tree.

Placement of the west channels
------------------------------

Global placement sees only wire length, so it filled the two west channels with whatever
logic fitted and left the rest of the macros' logic beyond them. We tried the following in
trial placements from the same pin placement and counted the crossing nets.

.. list-table::
   :header-rows: 1

   * - west channels in global placement
     - nets across ``u_fftd128``
     - nets across ``u_rec1``
   * - free
     - 138
     - 122
   * - exclusive fences with the channel units, their macro pin cells and two levels of gates
     - 348
     - 18
   * - record fence only
     - 82
     - 28
   * - ``u_fftd128`` turned to MX, no fence
     - 118
     - 50
   * - partial blockage of 15%
     - 76
     - 48
   * - partial blockage of 22%
     - 56
     - 45
   * - partial blockage of 30%
     - 65
     - 47
   * - partial blockage of 50%
     - 107
     - 66

A fence on the delay channel made things worse, because stage 1 takes its input from the
resampler and the product buffer, north and east of the column, and its gates are unnamed
after flat synthesis, so the fence could hold only its registers. The record fence did well
in the trial but failed in the flow twice. Global placement counts every halo blockage into
each region's fixed area, which made the region overfull::

   [INFO GPL-0017] Fixed instances area:       927339.840 um^2
   [INFO GPL-0019] Utilization:                    -3.727 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

With the halos lifted during global placement, timing-driven placement then stopped while
rebuffering the core reset (``[CRITICAL RSZ-2008] buffering pin _119056_/Y: wire step
options empty``, 7,812 loads). Without timing-driven placement the run got through, but
global routing was worse than before (overflow 3,154 at iteration 10), because the fenced
capture logic sent all its nets out of the record channel's east mouth.

The flow now puts a partial blockage of 25% over both west channels for global placement
and removes it afterwards (``flow/floorplan.tcl``, ``flow/place.tcl``). Timing-driven
placement runs as before.

Repair after the tree
---------------------

The first tree of the new placement met setup (+0.197 ns) and hold (+0.034 ns) in a
slow-corner session, but slew limits were broken at the SRAM inputs (0.6 ns allowed) and on
the test enables of the clock gates, since placement had repaired them before the tree and
the SRAM clock taps::

   u_replica.u_mem/A_WEN                   0.60    1.49   -0.89 (VIOLATED)
   u_capture_gate.u_cell/SCE               2.51    2.86   -0.36 (VIOLATED)

``flow/cts.tcl`` now runs ``repair_design`` ahead of setup and hold repair. Two SRAM inputs
are still slightly over (``u_zoom1.u_mem/A_ADDR[1]`` 0.68 ns, ``A_MEN`` 0.64 ns), because the
hold cells that come after add load.

Global routing of the new placement
-----------------------------------

The new placement routed globally with all the through-macro routes gone by iteration 15.
What was left sat in one gcell column at the delay channel's east mouth (x = 777.6 to
784.8 um, y = 72 to 230 um), where every net between the channel and the logic north of
``u_fftd128`` turns, one or two Metal3 or Metal5 tracks over a capacity of 20 a gcell::

   Metal3          420303        225891           53.74%             2 /  0 / 14
   Metal5          714362        158352           22.17%             4 /  0 / 14
   Total          1968770        620307           29.75%             7 /  1 / 32

With the Metal3 adjustment at 0.4 instead of 0.5 one edge was still one track over, and
ORFS stops on any overflow, also in the incremental route after power recovery, so
``-allow_congestion`` did not help. At 0.3 the router converged in 70 s::

   Metal2          239783        126111           52.59%             0 /  0 /  0
   Metal3          575827        268918           46.70%             0 /  0 /  0
   Metal4          594322        105367           17.73%             0 /  0 /  0
   Metal5          714362        106792           14.95%             0 /  0 /  0
   Total          2124294        607188           28.58%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - tree database
     - nets across ``u_fftd128`` / ``u_rec1``
     - overflow
     - wire length
   * - ``pre``, channels free
     - 213 / 181
     - 431
     - 5.41 m
   * - ``base``, channels at 25%, Metal3 at 0.5
     - 149 / 116
     - 32
     - 5.86 m
   * - ``base``, Metal3 at 0.4
     - 149 / 116
     - 1
     - 5.79 m
   * - ``base``, Metal3 at 0.3
     - 149 / 116
     - 0
     - 5.74 m

Of the nets counted for ``base``, 61 and 35 also carry a scan connection.

Repair on global-route parasitics
---------------------------------

The flow had skipped repair at global route. On the routed guides, setup read -0.131 ns and
hold -0.461 ns in a slow-corner session, with the worst hold paths on scan connections into
the read registers of ``u_fftd128``::

   u_fftd128.dout[6]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    4.00    3.54   -0.46 (VIOLATED)

Their clock arrives at 4.185 ns against 3.216 ns at the launching register, because the
tree reaches the delay channel round the east end of the macro, which placement parasitics
did not see. Repair at global route is back on. It fixed 8 setup endpoints and 113 hold
endpoints in 2 min 35 s and left setup at +0.015 ns and hold at +0.015 ns.

.. list-table::
   :header-rows: 1

   * - hold cells, ``base``
     - record
     - delay
     - product
     - zoom
     - other
     - total
   * - after the tree
     - 0
     - 98
     - 16
     - 0
     - 717
     - 831
   * - after global route
     - 0
     - 61
     - 16
     - 0
     - 867
     - 944

A hold cell counts for a macro group when its chain ends on one of the group's macros
(``scripts/hold_cells.tcl``). Most of the others sit on scan connections, since the flow
leaves ``scan_en`` free.

Time per stage at 8 threads on ``base``: synthesis 1 min, floorplan 23 s, global placement
3 min 38 s, resizing and detailed placement 1 min, tree and repair 1 min 56 s, global route
with antenna repair 4 min 3 s without timing repair.
