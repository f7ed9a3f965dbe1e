Hand-off views of layout clean5
===============================

``make views`` and ``make views-check`` were run on the routed database of layout ``clean5``,
the ``make signoff`` run of the flow at commit 14a3b08 (``make_signoff.rst``). This is not the
final signed-off layout: its sign-off left ``electrical`` and ``clocks`` open, and both stand
in ``signoff/pending``. The database was copied with its file times into a clone of d029dc7
whose sources were given an earlier time, as after ``make signoff`` in one checkout. ``final``
then rebuilt nothing but the GDS merge, which ORFS repeats on every ``finish`` because its rule
depends on the phony ``check-klayout`` target (10 s). The new GDS differs from the old only in
its time stamps.

Tools: OpenROAD 26Q2 (with its OpenSTA), KLayout 0.30.8 for the GDS merge and its 0.30.12
Python module for the read-back, the ORFS platform ``ihp-sg13g2`` and the SRAM views named in
``flow/config.mk``. Four threads.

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
     - ``write_verilog`` of ``6_final.odb`` with the 293 antenna diodes, without fill and decap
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
then ``scripts/check_views.py``, and fails if any step fails.

The first session reads the technology LEF, the block's LEF and both Liberty views under two
corners, writes a top with every block pin on a port of its own, and places the block 33.6 um
in from the top's edges. The router reached all 403 signal pins with no marker, and TopMetal2
straps at 60 um pitch joined the block by 729 TopVia2 vias on ``VDD`` and 744 on ``VSS``. The
stock abstract's OBS covers the Metal2 and Metal3 pin shapes and the TopMetal1 straps, which
stopped neither the router nor pdngen. The north margin of 10.7 um carries no block shape and
is left open.

The two flat sessions read the netlist view with the flow's own kit views, the corner's SPEF
view and then ``func.sdc``. Every loaded net was annotated, and the slack matched sign-off's
figures, setup +0.478 ns at slow and hold +0.052 ns at fast (setup +1.880 ns at fast and hold
+0.141 ns at slow). They also measure the clock insertion delay with no driver, derate or
uncertainty, as ``write_timing_model`` counts it, and the mean register arrival that the port
budgets count from. The PDK's own copy of the cell Liberty (revision 0.1.4, against the platform's 0.1.3)
moved the clk insertion by about 20 ps, so a chip that times the block flat must read the
platform's copy.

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

.. list-table:: Clock insertion delay, rising edge at the pin (ns)
   :header-rows: 1

   * - clock
     - corner
     - Liberty, least to most
     - netlist and SPEF
     - mean register arrival
   * - clk
     - slow_1p08V_125C
     - 2.053 to 3.180
     - 2.053 to 3.180
     - 2.720
   * - clk
     - fast_1p32V_m40C
     - 0.951 to 1.513
     - 0.951 to 1.513
     - 1.248
   * - pclk
     - slow_1p08V_125C
     - 0.723 to 0.913
     - 0.723 to 0.913
     - 0.871
   * - pclk
     - fast_1p32V_m40C
     - 0.337 to 0.425
     - 0.337 to 0.425
     - 0.401

The chip's tree must bring its own registers on these ports to the mean register arrival
after the block's pin.

The port budgets come from ``signoff/e5_acq.limits.toml`` and the derates and load from
``func.sdc``. With period T, uncertainty u (setup or hold, as the check), port delay d and
mean arrival L, an input's setup arc must stay within T - u - d - 1.05 L and its hold arc within
0.95 L - u (the minimum port delays are 0). A clock-to-output arc, read at 20 fF, must stay
within T - u - d + 0.95 L, and the fastest output must change no earlier than 1.05 L + u.
The budgets are at the pins. Sign-off's port slack also counts the limits' ``sg13g2_buf_2``
input driver: a flat session of the views with ``func.sdc`` gave 0.62 ns of slack from
``cand_ready`` at slow, against 0.89 ns at the pin. The outputs agree (0.88 ns to
``cand_data[17]`` there, 0.865 ns here).

.. list-table:: Worst arc of each interface against its budget (ns)
   :header-rows: 1

   * - corner
     - interface
     - setup
     - hold
     - clock to output
     - fastest output
   * - slow_1p08V_125C
     - sample
     - -0.926 <= 1.679
     - 1.916 <= 2.534
     -
     -
   * - slow_1p08V_125C
     - replica
     - -2.068 <= 2.079
     - 2.250 <= 2.534
     - 3.372 <= 7.519
     - 3.349 >= 2.906
   * - slow_1p08V_125C
     - candidate
     - -0.960 <= -0.071
     - 1.574 <= 2.534
     - 4.504 <= 5.369
     - 3.447 >= 2.906
   * - slow_1p08V_125C
     - APB
     - 5.361 <= 10.485
     - 0.420 <= 0.778
     - 1.831 <= 12.228
     - 1.410 >= 0.965
   * - slow_1p08V_125C
     - BIST
     - 0.031 <= 1.229
     - 1.825 <= 2.534
     - 4.024 <= 6.669
     - 3.209 >= 2.906
   * - fast_1p32V_m40C
     - sample
     - -0.601 <= 3.224
     - 0.986 <= 1.136
     -
     -
   * - fast_1p32V_m40C
     - replica
     - -0.935 <= 3.624
     - 1.029 <= 1.136
     - 1.531 <= 6.121
     - 1.523 >= 1.361
   * - fast_1p32V_m40C
     - candidate
     - -0.516 <= 1.474
     - 0.761 <= 1.136
     - 1.937 <= 3.971
     - 1.518 >= 1.361
   * - fast_1p32V_m40C
     - APB
     - 1.717 <= 10.979
     - 0.209 <= 0.331
     - 0.759 <= 11.781
     - 0.618 >= 0.471
   * - fast_1p32V_m40C
     - BIST
     - -0.238 <= 2.774
     - 0.886 <= 1.136
     - 1.704 <= 5.271
     - 1.443 >= 1.361

The tightest are the candidate outputs at slow (0.865 ns left, ``cand_data[17]``) and, at fast,
the hold of the replica, APB and sample inputs (0.107 to 0.150 ns) and the earliest BIST read
data (0.083 ns, ``bist_rdata[1]``).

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

.. list-table:: Time per step
   :header-rows: 1

   * - step
     - time
   * - ``final`` (nothing to rebuild, GDS merge again)
     - 30 s
   * - views, slow session (Liberty, SPEF, LEF, netlist)
     - 43 s
   * - views, fast session
     - 33 s
   * - ``make views`` in all
     - 1 min 46 s
   * - read-back, block in a small top
     - 9 s
   * - read-back, flat timing at slow
     - 28 s
   * - read-back, flat timing at fast
     - 27 s
   * - read-back, views against the GDS, plan and budgets
     - 28 s
   * - ``make views-check`` in all
     - 1 min 32 s

Not checked
-----------

The shift-mode SDC was compared with ``constraints/shift.sdc`` but not timed on the views.
Both SDC views source ``/opt/signoff/sdc.tcl`` for their port references, so a chip that reads
them needs that file. The Liberty holds one clock-to-output table for each arc, the late one,
so an output can change earlier than the fast view says, and the "fastest output" column only
bounds the earliest change from above. The clock pins are modelled with an ideal edge, since
the views carry no driver. The abstract has no antenna areas on its pins, and the top's routes
were checked for markers and presence, not traced for opens. The GDS was not run through DRC or
LVS again, since sign-off did that for ``clean5``.
