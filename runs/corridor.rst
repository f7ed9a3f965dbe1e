West corridor
=============

The routed layout ``r2`` missed setup by 1.56 ns and hold by 0.39 ns, and butterflies 1 and 2
set the stage slack spread, all on nets between the west channels and the logic beyond their
macros. Those nets had to pass the macro's east end, since the column stood on the core's
west edge and an SRAM blocks Metal1 to Metal4 (its Metal4 gaps are 0.25 um wide). We tried
two changes from the same synthesized netlist, both with the fitted wire parasitics of
``parasitics.rst``, and judged them at global route.

Trials
------

``rc1`` kept the floorplan. Repair at global route now saw the detours: repair_design
inserted 599 buffers on 340 nets and setup started at -0.90 ns on 143 endpoints, mostly record
reads and nets into the delay channel. Setup was repaired to +0.017 ns, but after hold repair
the incremental route ended in congestion and the stage stopped::

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

``rc3`` put the west column 40 um off the core's west edge, so that those nets can also pass
the macros' west end. Exclusive fences over the channels, tried again first, failed as in
``route_full.rst`` (``GPL-0019 Utilization: -5.885 %``, the fenced regions' overflow stuck at
1.10).

.. list-table:: Global route with repair, slow corner, flow parasitics
   :header-rows: 1

   * - layout
     - repair_design buffers
     - setup before repair
     - setup after
     - hold after
     - hold cells
     - overflow
   * - ``r2`` (platform parasitics)
     - 386 on 247 nets
     - -0.836 ns, 64 endpoints
     - +0.006 ns
     - +0.023 ns
     - 172 endpoints repaired
     - 0
   * - ``rc1``
     - 599 on 340 nets
     - -0.902 ns, 143 endpoints
     - +0.017 ns
     - stage failed
     - 
     - congestion after repair
   * - ``rc3``
     - 359 on 270 nets
     - -1.190 ns, 18 endpoints
     - +0.029 ns
     - +0.050 ns
     - 307
     - 0

The corridor halved the long nets that repair had to buffer and left only 18 failing
endpoints before repair, the worst of them on the product side (``u_code_mult.replica_im``).
It became the floorplan, after its own review (``doc/design_review.rst``, W1 to W3).

Routed
------

``rc3`` routed to no router marker. Extracted as sign-off extracts (the step after routing,
``flow/eco.tcl``, whose extraction read ``r2`` at -1.561 and -0.389 ns, as sign-off did), it
met setup and missed hold on 104 endpoints::

   eco: setup 0.226 ns, hold -0.127 ns, 18 slew and 23 load violations

The hold misses were SRAM inputs (``u_zoom_store.zw_din`` to ``u_zoom0`` and ``u_zoom1``,
``u_capture.rec_din`` to the record banks) and the registers behind the BIST input ports,
which repair at global route had left at +0.05 ns. A repair round on this database was
tried in a new session. It repaired the design (7 buffers, 170 hold cells) but could not be
routed: detailed routing read its own pin-access jogs on 54 port and macro nets back as
non-orthogonal wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1014.24, 0.42) end=(1013.76, 0.84), layer Metal2 on net bist_rdata[43]

With every net on a port or macro pin routed again as well (3,076 nets), the first iteration
ended with 594,625 violations, and we stopped it. The step now only reports. Instead, the
session of global routing gives the SRAM clock pins and the BIST port registers 0.25 ns of
hold uncertainty, 0.2 ns more than the SDC, and repair_design keeps 20% below the slew and
load limits. In ``rc4`` (from the tree of ``rc3``) that took 427 hold cells instead of 307,
with no overflow. A plain hold margin of 0.2 ns had put 8,385 endpoints under repair, and we
stopped that run.
