Hand-off views of layout clean9
===============================

``make views`` and ``make views-check`` were run on the routed database of layout ``clean9``,
the release layout. It is the layout of ``make signoff`` from a clean clone of 918e434 (layout
``clean8``), whose round after routing (``flow/eco.tcl``, with setup repair and the split of
one clock net over the fanout limit) was run again at 7ee9fd5 and 6029563. Its sign-off,
``make signoff SIGNOFF_FLAGS=--release`` in a checkout of 5554966, ended in ``SIGNOFF PASS``.

The views were made in a clone of 5554966. The ``clean9`` build was copied into it with its
file times, and the clone's sources were given an earlier time, as after ``make signoff`` in
one checkout. ``make final`` then rebuilt nothing but the GDS merge, which ORFS repeats on
every ``finish`` because its rule depends on the phony ``check-klayout`` target (10 s). The new
GDS differs from the one that sign-off read only in the time stamps of its library and
structure headers, and ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.spef`` are
the same files as in the sign-off run. The views were then made with ``make views THREADS=3``
and read back with ``make views-check THREADS=3``.

Tools: OpenROAD 26Q2 (with its OpenSTA), KLayout 0.30.8 for the GDS merge and its 0.30.12
Python module for the read-back, the ORFS platform ``ihp-sg13g2`` and the SRAM views named in
``flow/config.mk``. Three threads.

Views
-----

``flow/views.tcl`` runs once for each corner, in a session with only that corner's Liberty
loaded, and ``make views`` copies its results into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - GDS
     - ``e5_acq.gds``
     - ``6_final.gds``
   * - LEF
     - ``e5_acq.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - netlist
     - ``e5_acq.v``
     - ``write_verilog`` of ``6_final.odb`` with the 254 antenna diodes, without fill and decap
   * - Liberty
     - ``e5_acq_slow_1p08V_125C.lib``, ``e5_acq_fast_1p32V_m40C.lib``
     - ``write_timing_model`` on ``6_final.odb``, ``constraints/func.sdc`` and that corner's SPEF
   * - SPEF
     - ``e5_acq.spef``
     - OpenRCX in ORFS's final report, platform rules ``rcx_patterns.rules``, one process corner
       (nominal). It equals sign-off's typical extraction.
   * - SPEF
     - ``e5_acq_slow_1p08V_125C.spef``, ``e5_acq_fast_1p32V_m40C.spef``
     - the same extraction with ``*C_UNIT 1.12 PF`` and ``0.88 PF``, the capacitance that
       sign-off times the slow and the fast corner with
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``

The Liberty views are written with scan_en free, so one model holds the functional and the
scan arcs, and with the SDC's 5% derates, so the arcs carry the block's own OCV. A chip
timer should therefore not derate the block's instance again.

Faults of the flow's abstract views
-----------------------------------

The ``views`` target used to call ORFS's ``do-generate_abstract`` once per corner. Its LEF
meets the plan, as the read-back below shows, and ``flow/views.tcl`` writes it with the same
command. Its Liberty and netlist views had four faults, which the read-back found when it was
pointed at the views that target had written in the ``clean5`` checkout:

* ``generate_abstract`` reads ``6_final.sdc``, whose ``set_driving_cell sg13g2_buf_2`` covers
  ``clk`` and ``pclk``, and ``write_timing_model`` keeps input drivers. The buffer's delay into
  the long clock port nets went into every arc and into the insertion delay (0.44 to 0.47 ns
  on clk at slow against the same netlist and SPEF), so a chip tree balanced to it would arrive
  0.4 ns late. ``flow/views.tcl`` now reads ``constraints/func.sdc`` with ``set_driving_cell``
  skipped.
* Both corners were timed on the nominal SPEF, while sign-off scales the capacitance by 1.12
  at slow and 0.88 at fast. Each corner now reads its own copy, and both copies are handed over.
* ``VDD`` and ``VSS`` were plain input pins of the Liberty cell, which a chip timer takes for
  two unconstrained inputs. They are now ``pg_pin`` groups on a ``voltage_map``.
* ``6_final.v`` leaves out the antenna diodes, but the SPEF has each diode as a node inside its
  net's RC tree. A flat read of the two (STA-1648, STA-1650 on ``ANTENNA_*``) lost the loads
  beyond the diode, which left 26 loaded nets without parasitics and 31 in part. The netlist
  view keeps the diodes and is otherwise the same as ``6_final.v``.

.. list-table:: Flow's abstract views against ``flow/views.tcl``, both on clean5
   :header-rows: 1

   * - figure
     - ``generate_abstract``
     - ``flow/views.tcl``
   * - clk insertion in the Liberty, slow (ns)
     - 2.461 to 3.588
     - 2.053 to 3.180
   * - clk insertion in the Liberty, fast (ns)
     - 1.116 to 1.705
     - 0.951 to 1.513
   * - pclk insertion in the Liberty, slow (ns)
     - 1.007 to 1.191
     - 0.723 to 0.913
   * - ``cand_data[17]`` clock to output at 20 fF, slow (ns)
     - 4.894
     - 4.504
   * - capacitance of the slow and fast views
     - nominal, nominal
     - 1.12, 0.88
   * - supply pins in the Liberty
     - plain inputs
     - ``pg_pin``
   * - flat read of netlist and SPEF
     - 26 nets without parasitics, 31 in part
     - every loaded net annotated
   * - flat slack on the views, setup at slow and hold at fast (ns)
     - +0.573, +0.056 (nominal capacitance, nets cut at diodes)
     - +0.478, +0.052 (as sign-off)
   * - ``make views-check``
     - FAIL, 16 misses
     - PASS

Read-back
---------

``make views-check`` runs ``scripts/check_views.tcl`` three times under the flow's make and
then ``scripts/check_views.py``, and fails if any step fails. On ``clean9`` every step passed
and the target ended with ``views-check PASS`` and exit status 0.

The first session reads the technology LEF, the block's LEF and both Liberty views under two
corners, writes a top with every block pin on a port of its own, and places the block 33.6 um
in from the top's edges::

   views: top links 403 ports to the block
   views: routes to 403 block pins, 0 unrouted, 0 router markers
   [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (47.8200, 328.0000) - (50.0200, 329.0700) on VDD
   views: VDD joins the block by 729 TopVia2 vias
   views: VSS joins the block by 744 TopVia2 vias

The warning is at the upper end of the short ``VDD`` piece at x = 14.22 um beside the west
macros (block y 218.61 to 295.47 um). The stock abstract's OBS covers the Metal2 and Metal3
pin shapes and the TopMetal1 straps, which stopped neither the router nor pdngen. The north
margin of 10.7 um carries no block shape and is left open.

The two flat sessions read the netlist view with the flow's own kit views, the corner's SPEF
view and then ``func.sdc``::

   views: slow_1p08V_125C SPEF leaves 0 loaded nets unannotated and 0 in part
   views: slow_1p08V_125C func setup slack 0.068 ns, hold slack 0.160 ns
   views: fast_1p32V_m40C SPEF leaves 0 loaded nets unannotated and 0 in part
   views: fast_1p32V_m40C func setup slack 1.888 ns, hold slack 0.041 ns

These match the worst slacks of the sign-off timing of ``clean9`` in mode func (setup 0.068 ns
and hold 0.160 ns at slow, setup 1.888 ns and hold 0.041 ns at fast). The sessions also
measure the clock insertion delay with no driver, derate or uncertainty, as
``write_timing_model`` counts it, and the mean register arrival that the port budgets count
from. On ``clean5`` the PDK's own copy of the cell Liberty (revision 0.1.4, against the
platform's 0.1.3) moved the clk insertion by about 20 ps, so a chip that times the block flat
must read the platform's copy.

The Python part compares the views with each other and with the GDS::

   GDS top cell e5_acq: 0.00 0.00 2330.40 1466.64 um
   LEF SIZE 2330.40 by 1466.64 um
   pins sample: west edge on Metal3
   pins replica: west edge on Metal3
   pins candidate: east edge on Metal3
   pins APB: south edge on Metal2
   pins BIST: south edge on Metal2
   pins scan: south edge on Metal2
   pins test: south edge on Metal2
   pins clock: south edge on Metal2
   pins reset: south edge on Metal2
   pins VSS: 31 TopMetal1 straps
   pins VDD: 34 TopMetal1 straps
   TopVia2 and TopMetal2: no shapes in the GDS or the LEF
   OBS on Metal1, Metal2, Metal3, Metal4, Metal5 covers the core [10.08, 11.34, 2320.32, 1455.3] and every shape of the GDS

Each signal pin also has its GDS label and shape inside the LEF rectangle, and the supply
pins cover exactly the GDS's TopMetal1. The LEF, both Liberty views and the netlist have the
same pins and directions. Every synchronous pin has its setup and hold or clock-to-output arcs
to its clock, and each reset the setup arc of its bounded path. Three pins have none, as
``doc/interface.rst`` leads one to expect: ``apb_pready`` (always high) and ``apb_paddr[1:0]``
(ignored). ``test_mode`` is held constant in every mode.

.. list-table:: Clock insertion delay of clean9, rising edge at the pin (ns)
   :header-rows: 1

   * - clock
     - corner
     - Liberty, least to most
     - netlist and SPEF
     - mean register arrival
   * - clk
     - slow_1p08V_125C
     - 2.962 to 4.061
     - 2.962 to 4.061
     - 3.498
   * - clk
     - fast_1p32V_m40C
     - 1.306 to 1.790
     - 1.306 to 1.790
     - 1.553
   * - pclk
     - slow_1p08V_125C
     - 0.974 to 1.132
     - 0.974 to 1.132
     - 1.103
   * - pclk
     - fast_1p32V_m40C
     - 0.432 to 0.505
     - 0.432 to 0.505
     - 0.487

The falling edge reads 3.097 to 4.261 ns on clk and 1.020 to 1.178 ns on pclk at slow, and
1.357 to 1.875 ns and 0.452 to 0.526 ns at fast, in the Liberty and on the netlist alike. The
chip's tree must bring its own registers on these ports to the mean register arrival after
the block's pin.

The port budgets come from ``signoff/e5_acq.limits.toml`` and the derates and load from
``func.sdc``. With period T, uncertainty u (setup or hold, as the check), port delay d and
mean arrival L, an input's setup arc must stay within T - u - d - 1.05 L and its hold arc within
0.95 L - u (the minimum port delays are 0). A clock-to-output arc, read at 20 fF, must stay
within T - u - d + 0.95 L, and the fastest output must change no earlier than 1.05 L + u.
The budgets are at the pins. Sign-off's port slack also counts the limits' ``sg13g2_buf_2``
input driver, so its figures differ from the margins here. At slow it gave 0.559 ns of slack
from ``cand_ready`` (0.855 ns at the pin) and 0.875 ns to ``cand_data[17]`` (0.802 ns here).

.. list-table:: Worst arc of each interface against its budget, clean9 (ns)
   :header-rows: 1

   * - corner
     - interface
     - setup
     - hold
     - clock to output
     - fastest output
   * - slow_1p08V_125C
     - sample
     - -1.802 <= 0.863
     - 2.500 <= 3.273
     -
     -
   * - slow_1p08V_125C
     - replica
     - -1.561 <= 1.263
     - 3.100 <= 3.273
     - 4.259 <= 8.258
     - 4.235 >= 3.722
   * - slow_1p08V_125C
     - candidate
     - -1.742 <= -0.887
     - 2.349 <= 3.273
     - 5.305 <= 6.108
     - 4.108 >= 3.722
   * - slow_1p08V_125C
     - APB
     - 5.083 <= 10.242
     - 0.645 <= 0.998
     - 2.015 <= 12.448
     - 1.641 >= 1.208
   * - slow_1p08V_125C
     - BIST
     - -0.050 <= 0.413
     - 2.390 <= 3.273
     - 4.896 <= 7.408
     - 4.117 >= 3.722
   * - fast_1p32V_m40C
     - sample
     - -0.886 <= 2.905
     - 1.170 <= 1.425
     -
     -
   * - fast_1p32V_m40C
     - replica
     - -0.802 <= 3.305
     - 1.363 <= 1.425
     - 1.895 <= 6.410
     - 1.887 >= 1.680
   * - fast_1p32V_m40C
     - candidate
     - -0.859 <= 1.155
     - 1.102 <= 1.425
     - 2.280 <= 4.260
     - 1.826 >= 1.680
   * - fast_1p32V_m40C
     - APB
     - 1.673 <= 10.888
     - 0.295 <= 0.413
     - 0.834 <= 11.863
     - 0.699 >= 0.562
   * - fast_1p32V_m40C
     - BIST
     - -0.318 <= 2.455
     - 1.085 <= 1.425
     - 2.081 <= 5.560
     - 1.787 >= 1.680

The smallest margins at slow are the replica hold (0.172 ns, ``replica_q[2]``), the APB hold
(0.353 ns, ``apb_pwdata[11]``) and the earliest candidate and BIST outputs (0.386 ns,
``cand_data[68]``, and 0.394 ns, ``bist_rdata[16]``). Of the late arcs the candidate outputs
are the tightest (0.802 ns, ``cand_data[17]``). At fast the smallest are the replica hold
(0.062 ns, ``replica_q[2]``), the earliest BIST read data (0.107 ns, ``bist_rdata[7]``) and the
APB hold (0.118 ns, ``apb_pwdata[14]``). The tool's own lines for the two smallest::

   fast_1p32V_m40C  replica    hold                       1.363 <= 1.425   0.062  replica_q[2]
   fast_1p32V_m40C  BIST       clock to output, fastest   1.787 >= 1.680   0.107  bist_rdata[7]

Checks seen to fail
-------------------

The flow's own abstract views of clean5, renamed to the corner names and with the nominal SPEF
for both corners, went through the whole of ``make views-check`` and failed with 16 misses::

   FAIL views: slow_1p08V_125C SPEF and netlist disagree on 26 + 31 nets
   FAIL slow_1p08V_125C: pg_pins {}, LEF supply pins {'VSS': 'primary_ground', 'VDD': 'primary_power'}
   FAIL slow_1p08V_125C: clk rise insertion differs from the netlist and SPEF views

The last two inputs went through ``scripts/check_views.py`` alone. The LEF with
``SIZE 2330.88 BY 1466.64`` failed with 73 misses, the size and the 72 east pins::

   FAIL LEF SIZE 2330.88 by 1466.64 is not the GDS bounding box (0,0;2330.4,1466.64)
   FAIL pin cand_data[0] on no edge, Metal3; planned east edge, Metal3

The slow Liberty with the hold arc of ``cand_ready`` removed failed with one::

   FAIL slow_1p08V_125C: cand_ready has no hold_rising arc to clk

Fault of an earlier copy
------------------------

An earlier attempt at the views, in another copy, failed with 5 misses. That copy sat one
folder deeper than the flow's own build, so the relative LEF paths in the ``klayout.lyt``
that ORFS writes into the build missed. KLayout then made dummy macros for the cells it could not find, and
the merged GDS placed two SRAMs mirrored below the die::

   GDS top cell e5_acq: 0.00 -180.00 2330.40 1466.64 um
   FAIL LEF SIZE 2330.4 by 1466.64 is not the GDS bounding box (0,-180;2330.4,1466.64)
   FAIL Metal1: 2 GDS shapes outside the LEF's OBS and pins, first at (49980,-52735;834340,0)
   FAIL Metal2: 2 GDS shapes outside the LEF's OBS and pins, first at (50025,-52995;834295,0)
   FAIL Metal3: 2 GDS shapes outside the LEF's OBS and pins, first at (49920,-52260;834400,0)
   FAIL Metal4: 2 GDS shapes outside the LEF's OBS and pins, first at (54180,-53020;830140,0)
   views-check FAIL: 5 misses

The views above avoid it by keeping the build folder at the same depth as the flow's, and
their merge log reports no missing macro.

Run time
--------

.. list-table:: Time per step, from the log times
   :header-rows: 1

   * - step
     - time
   * - ``final`` (nothing to rebuild, GDS merge again)
     - 24 s
   * - views, slow session (Liberty, SPEF, LEF, netlist)
     - 49 s
   * - views, fast session
     - 47 s
   * - ``make views`` in all
     - 2 min 1 s
   * - read-back, block in a small top
     - 8 s
   * - read-back, flat timing at slow
     - 41 s
   * - read-back, flat timing at fast
     - 44 s
   * - read-back, views against the GDS, plan and budgets
     - 39 s
   * - ``make views-check`` in all
     - 2 min 12 s

Not checked
-----------

The shift-mode SDC was compared with ``constraints/shift.sdc`` but not timed on the views.
Both SDC views source ``/opt/signoff/sdc.tcl`` for their port references, so a chip that reads
them needs that file. The Liberty holds one clock-to-output table for each arc, the late one,
so an output can change earlier than the fast view says, and the "fastest output" column only
bounds the earliest change from above. The clock pins are modelled with an ideal edge, since
the views carry no driver. The abstract has no antenna areas on its pins, and the top's routes
were checked for markers and presence, not traced for opens. The GDS was not run through DRC or
LVS again, since sign-off did that for ``clean9``.

Hand-off views of layout rel11
==============================

``make views THREADS=4`` and ``make views-check THREADS=4`` were run in the build of layout
``rel11``, the release 1.1 layout of ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a
clean clone of 822d79d, after its sign-off. Make found the routed database up to date and
merged the GDS again (9 s), as ORFS does on every ``finish``. ``6_final.odb`` is the file that
sign-off read (the same SHA-256), and ``e5_acq.spef`` differs from sign-off's typical
extraction only in its ``*DATE`` line. The new GDS was not compared with the one that sign-off
read. The netlist view holds the 1,800 spare cells and 286 antenna diodes.

The two sessions of ``flow/views.tcl`` wrote the Liberty and SPEF views::

   Found 1900 unannotated drivers.
   Found 1 partially unannotated drivers.
   views: slow_1p08V_125C clk mean register clock arrival 3.479 ns
   views: slow_1p08V_125C pclk mean register clock arrival 0.974 ns
   Found 1900 unannotated drivers.
   Found 1 partially unannotated drivers.
   views: fast_1p32V_m40C clk mean register clock arrival 1.537 ns
   views: fast_1p32V_m40C pclk mean register clock arrival 0.436 ns

The unannotated drivers have no loads, and 1,350 of them are the nine open outputs of each
spare cluster. The one driver in part is the miss below.

Read-back of rel11
------------------

The session with the block in a small top passed as on ``clean9``::

   views: top links 403 ports to the block
   views: routes to 403 block pins, 0 unrouted, 0 router markers
   [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (47.8200, 328.0000) - (50.0200, 329.0700) on VDD
   views: VDD joins the block by 729 TopVia2 vias
   views: VSS joins the block by 744 TopVia2 vias
   views-check PASS

Each flat session failed with one miss::

   views: slow_1p08V_125C SPEF leaves 1 loaded nets unannotated and 1 in part
   FAIL views: slow_1p08V_125C SPEF and netlist disagree on 1 + 1 nets
   views: slow_1p08V_125C clk rise insertion 2.972 to 3.967 ns, register mean 3.479 ns
   views: slow_1p08V_125C clk fall insertion 3.125 to 4.195 ns, register mean 3.479 ns
   views: slow_1p08V_125C pclk rise insertion 0.832 to 0.994 ns, register mean 0.974 ns
   views: slow_1p08V_125C pclk fall insertion 0.874 to 1.036 ns, register mean 0.974 ns
   views: slow_1p08V_125C func setup slack 0.504 ns, hold slack 0.149 ns
   views-check FAIL: 1 misses

   views: fast_1p32V_m40C SPEF leaves 1 loaded nets unannotated and 1 in part
   FAIL views: fast_1p32V_m40C SPEF and netlist disagree on 1 + 1 nets
   views: fast_1p32V_m40C clk rise insertion 1.325 to 1.774 ns, register mean 1.537 ns
   views: fast_1p32V_m40C clk fall insertion 1.362 to 1.870 ns, register mean 1.537 ns
   views: fast_1p32V_m40C pclk rise insertion 0.373 to 0.452 ns, register mean 0.436 ns
   views: fast_1p32V_m40C pclk fall insertion 0.390 to 0.472 ns, register mean 0.436 ns
   views: fast_1p32V_m40C func setup slack 1.909 ns, hold slack 0.019 ns
   views-check FAIL: 1 misses

The miss is net ``spare_134_low``, the net on which sign-off's ``parasitics`` check failed.
Both counts find the same driver. A separate read of the netlist view with the fast SPEF view
(``report_parasitic_annotation -report_unannotated``) lists it as the one partially annotated
driver::

   Found 1 partially unannotated drivers.
    spare_134_tie/L_LO
     spare_134_inv/A
     spare_134_nor2/A
     spare_134_nor2/B

The slow SPEF view is the same extraction with another ``*C_UNIT``. The flat slacks match the
sign-off timing of ``rel11`` in mode func (setup 0.504 ns and hold 0.149 ns at slow, setup
1.909 ns and hold 0.019 ns at fast).

The Python part passed and printed ``views-check PASS``. Its budget lines for the two smallest
margins::

   slow_1p08V_125C  replica    hold                       3.092 <= 3.255   0.163  replica_valid
   fast_1p32V_m40C  replica    hold                       1.361 <= 1.410   0.050  replica_valid

The target then ended with ``make: *** [scripts/checks.mk:72: views-check] Error 1``.

.. list-table:: Views of clean9 and rel11 (ns)
   :header-rows: 1

   * - figure
     - clean9
     - rel11
   * - clk insertion in the Liberty, slow, rising edge
     - 2.962 to 4.061
     - 2.972 to 3.967
   * - clk insertion in the Liberty, fast, rising edge
     - 1.306 to 1.790
     - 1.325 to 1.774
   * - pclk insertion in the Liberty, slow, rising edge
     - 0.974 to 1.132
     - 0.832 to 0.994
   * - pclk insertion in the Liberty, fast, rising edge
     - 0.432 to 0.505
     - 0.373 to 0.452
   * - clk mean register arrival, slow and fast
     - 3.498, 1.553
     - 3.479, 1.537
   * - flat slack, setup at slow and hold at fast
     - +0.068, +0.041
     - +0.504, +0.019
   * - smallest budget margin, slow and fast (replica hold)
     - 0.172, 0.062
     - 0.163, 0.050
   * - loaded nets unannotated and in part
     - 0 + 0
     - 1 + 1, the same net ``spare_134_low``
   * - ``make views-check``
     - PASS
     - FAIL, one miss in each flat session

Everything that the section on ``clean9`` lists as not checked was not checked on ``rel11``
either.

Hand-off views of layout rel11c
===============================

``make views THREADS=3`` and ``make views-check THREADS=3`` were run in the build of layout
``rel11c`` (a clean clone of b52bee4, ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``),
after its sign-off. Its placement and base layers are ``rel11``'s (the same base
fingerprint); the round after routing routed ``spare_134_low`` again. Both targets passed,
in 2 and 2.5 minutes.

The view sessions now find no driver in part::

   Found 1900 unannotated drivers.
   Found 0 partially unannotated drivers.
   views: slow_1p08V_125C clk mean register clock arrival 3.479 ns
   views: fast_1p32V_m40C clk mean register clock arrival 1.537 ns

and every read-back session passed::

   views: top links 403 ports to the block
   views: routes to 403 block pins, 0 unrouted, 0 router markers
   views: VDD joins the block by 729 TopVia2 vias
   views: VSS joins the block by 744 TopVia2 vias
   views: slow_1p08V_125C SPEF leaves 0 loaded nets unannotated and 0 in part
   views: slow_1p08V_125C func setup slack 0.504 ns, hold slack 0.149 ns
   views: fast_1p32V_m40C SPEF leaves 0 loaded nets unannotated and 0 in part
   views: fast_1p32V_m40C func setup slack 1.909 ns, hold slack 0.019 ns
   views-check PASS

Every other figure of the table above (insertion ranges, mean arrivals, budget margins of
0.163 and 0.050 ns on ``replica_valid``) came out as on ``rel11``. Everything that the section
on ``clean9`` lists as not checked was not checked on ``rel11c`` either.

Hand-off views of layout rel11d (release 1.1)
=============================================

``make views THREADS=3`` and ``make views-check THREADS=3`` ran again in the build of
``rel11d``, the release run of 20a9be0, after its sign-off, beside its record run. Both passed
and printed the same lines as on ``rel11c`` above (``Found 0 partially unannotated drivers``,
``SPEF leaves 0 loaded nets unannotated and 0 in part`` at both corners, flat slack 0.504 and
0.149 ns at slow and 1.909 and 0.019 ns at fast, budget margins 0.163 and 0.050 ns,
``views-check PASS``). ``e5_acq.lef``, ``e5_acq.v`` and both Liberty views are byte for byte
those of ``rel11c``. These are the views of release 1.1.

Hand-off views of layout rel11e (release 1.1.1)
===============================================

``make views THREADS=12`` and ``make views-check THREADS=12`` ran in the build of ``rel11e``,
the release run of b56e86d, after its sign-off and record run. Both passed with the lines of
``rel11d`` (``Found 0 partially unannotated drivers``, ``SPEF leaves 0 loaded nets
unannotated and 0 in part`` at both corners, flat slack 0.504 and 0.149 ns at slow and 1.909
and 0.019 ns at fast, budget margins 0.163 and 0.050 ns, ``views-check PASS``).
``e5_acq.lef``, ``e5_acq.v`` and both Liberty views are byte for byte those of ``rel11d``.
