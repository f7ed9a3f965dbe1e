Release 1.2 candidate
=====================

Release 1.2 is not signed off yet. Its first release run, ``rel12b``, is one uninterrupted
``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` from a clean clone of 10ef1f1 with an
empty build folder, from 02:57 to 04:47 (the flow to the GDS took 1 h 16 min). Sign-off ended::

   SIGNOFF FAIL e5_acq (not signed off): 25 passed; failed: mutants, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Items of ``rel12b`` that failed
   :header-rows: 1

   * - item
     - result
     - cause
     - fix on ``main``
   * - ``slack``, setup at slow
     - -0.0177 ns, ``u_fft.out_q[1]`` to ``u_code_mult.replica_im[3]``
     - the round after routing sent the D input net round ``u_replica``'s end (0.134 pF on
       an ``o21ai_1``, 2.0 ns of slew) and put a 1 ns hold delay cell on the same path
     - the round extracts once more after its route and repairs setup there (``09dc8d8``,
       not yet run)
   * - ``electrical``, slew at slow
     - ``u_zoom1.u_mem/A_MEN`` 0.608 ns against 0.595
     - the same round's route
     - the round sizes up the drivers of slew and load violators after its route
       (``176f763``, seen on ``g2c``; the reroute of their nets in ``09dc8d8``)
   * - ``clocks``, ``clk`` port skew
     - 0.504 ns against 0.5, chain end ``u_zoom1.dout[19]``
     - a scan chain that ends behind a bank gate; the chain ends had no port root (design
       review G8)
     - chain ends on ``scan_out`` and lone port registers get port roots
   * - ``clocks``, ``pclk`` port skew
     - 0.632 ns against 0.6, 82 of 650 port registers over
     - the tap pass read only ``clk`` arrivals, so the configuration's port roots below
       ``u_regs.u_config_gate`` were moved to the gate output
     - gates and roots are tapped on their own clock, ``pclk`` ones to the mean of the
       free-running ``pclk`` registers
   * - ``mutants``
     - 25 of 30 over all modules against 26, control logic passed
     - survivors 18, 21, 22, 27 and 32; 22 is a read gate enable stuck at 1, 32 a saturation
       constant of ``u_code_mult``
     - none: the testbench is locked; listed in ``signoff/pending``

Every other check passed: design, bench, coverage, gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Its figures, against 1.1.1's ``rel11e``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel11e``
     - ``rel12b``
   * - ``power_mw`` (whole run, typical)
     - 80.80
     - 42.93
   * - ``clock_power_mw``
     - 38.54
     - 12.54
   * - ``workload_ns``
     - 1,165,903
     - 1,165,903
   * - setup at slow, hold at fast, ns
     - +0.504, +0.019
     - -0.018, +0.021
   * - ``clock_slew_ps``
     - 73
     - 127
   * - cell area, utilization
     - 1,310,752 um2, 60.5%
     - 1,235,960 um2, 58.2%
   * - hold buffers, clock tree cells
     - 1,865, 2,837 (523 dummy loads) and 6 gates
     - 2,600, 2,624 and 32 gates
   * - ``ir_drop_pct``
     - 0.126
     - 0.097
   * - wire length
     - 4,343,840 um
     - 4,278,702 um

The ``record`` check of ``rel12b`` passed, but it does not count: a separate ``signoff run
--record --only bench,placement,exceptions,slack,goals,power,size,constrained,routing`` ran
in the same clone from 04:15, while sign-off was running, and rewrote ``runs/signoff.csv`` there
from ``rel12b``'s own layout before the release run's ``record`` check read it. The committed
``runs/signoff.csv`` still holds 1.1.1's figures, which a release run of 1.2 does not meet
(``power_mw`` 42.93 against 80.80). The next release run needs a record written from a layout
of the same flow, then an uninterrupted run from the commit that holds it.

The project checks of ``make signoff`` ran after sign-off in the same run, and the run ended at
04:47 (``make_signoff.rst``). Stage slack (spread 1.339 ns against 1.3) and spare distance
(cluster 122 rewired by the round after routing) failed; the reset rule, white-box runs, bank
gate check and proof, four-state reset check, scan shift, clock channels and control fan-out
passed. ``rel12b``'s flow is the same as that of layout ``g2c`` at five
threads up to the round after routing (the same global route, hold repair and 460 cells of
that round), so the flow repeats here across thread counts.

Release 1.1.1
=============

Release 1.1.1 is commit b56e86d with layout ``rel11e``. It is the layout of release 1.1 with
two more project checks in ``make signoff``: the reset rule and the white-box runs, which
catch the last two mutants that 1.0's sign-off left (``mutants.rst``). No RTL, flow script,
constraint or sign-off setting changed. ``rel11e`` is one uninterrupted ``make signoff
THREADS=12 SIGNOFF_FLAGS=--release`` from a clean clone of b56e86d, with an empty build
folder, from 17:08 to 18:48 (1 h 40 min), and ended in ``SIGNOFF PASS e5_acq: 29 passed``
with every project check passing (``make_signoff.rst``).

Its ``6_final.odb``, ``6_final.def``, ``6_final.v``, LEF, netlist view and both Liberty views
are byte for byte those of ``rel11d``, and its GDS differs only in time stamps (``strmcmp``
finds no difference). Every sign-off figure equals ``rel11d``'s. On ``rel11e``, ``signoff run
signoff/e5_acq.toml --record --only bench,placement,exceptions,slack,goals,power,size,constrained,routing``
passed 9 checks and wrote a ``runs/signoff.csv`` equal to the committed one, and ``make
views`` and ``make views-check`` passed (``views.rst``).

Release 1.1
===========

Release 1.1 is commit 20a9be0 with layout ``rel11d``. It adds the metal revision field, the
spare clusters and the metal-only stage to release 1.0. ``rel11d`` is one uninterrupted
``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an
empty build folder, from 13:23 to 15:09 (1 h 46 min); ``make_signoff.rst`` gives its lines.

.. list-table:: Release runs of 1.1
   :header-rows: 1

   * - layout
     - commit
     - verdict
     - cause
   * - ``t1``
     - aa1bdc3
     - SIGNOFF FAIL (not a release run)
     - the bench still expected the 1.0 ``ID``; ``record`` held 1.0's figures
   * - ``rel11``
     - 822d79d
     - SIGNOFF FAIL: 28 passed, ``parasitics`` failed; every project check passed
     - ``spare_134_low`` extracts in two pieces (LVS clean)
   * - ``rel11b``
     - 0c94e0e
     - SIGNOFF FAIL: ``routing`` (19,306 Min_Area markers) and ``drc`` (3 M2.b)
     - the new extraction ahead of fill dropped the router's patches
   * - ``rel11c``
     - b52bee4
     - SIGNOFF FAIL: 28 passed, ``parasitics`` failed on its pending row alone; every project
       check passed
     - every net extracted in one piece, and a pending row under which nothing fails must be
       removed
   * - ``rel11d``
     - 20a9be0
     - SIGNOFF PASS: 29 passed; every project check passed
     - released

``rel11d`` has the placement and base layers of ``rel11`` and ``rel11c`` (the same base
fingerprint, ``eco/base.fingerprint``), and sign-off gave it every figure of ``rel11`` again
but the bench's simulation time.
On ``rel11d``, after the release run, ``signoff run signoff/e5_acq.toml --record --only
bench,placement,exceptions,slack,goals,power,size,constrained,routing`` (the checks that give
the 18 recorded figures) passed 9 checks and wrote ``N/A record 18 figures were written to
runs/signoff.csv``; the file it wrote equals the committed ``runs/signoff.csv``, first written
on ``rel11``, line for line. ``make views`` and ``make views-check`` passed on the same build
(``views.rst``). The layout pictures ``routed.png`` and ``spares.png``, drawn again from its
``6_final.odb``, are byte for byte the committed ones.

Release 1.0
===========

Release 1.0 is commit c69b5e1 with layout ``clean10``. ``clean10`` is one
uninterrupted ``make signoff`` from a clean clone of that commit, and it rebuilt layout
``clean9`` exactly. ``clean9`` had been signed off first, from the build of ``clean8`` (a clean
clone of 918e434) whose round after routing was run again at 7ee9fd5 and at 6029563; the
sections after the first record those runs.

Clean run of c69b5e1
--------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a fresh clone of c69b5e1, with an empty
build folder, started at 22:36 and ended at 00:36 (1 h 59 min 54 s, beside a 43-minute
record run of ``clean9`` for its first 42 minutes). Its round after routing printed the same
lines as ``clean9``'s::

   eco: clknet_0_clkroot_port5_2_clk_clk drove 16 loads, now 2 buffers
   eco: 105 cells added, 222 nets to route again
   eco after: setup 0.098 ns, hold 0.041 ns, 0 slew and 0 load violations

and the sign-off and the project checks gave::

   PASS  drc          3 of 3 items passed, 1076 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   spread 0.985 ns (twiddle_1_coefficient 2.633 to butterfly_6 3.619), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout

Of the 97 figures in its ``report.json``, every one equals that of the release run of
``clean9`` below except ``rtl_simulation_s`` (10.7 s against 9.3 s), so ``runs/signoff.csv``,
written by the record run of ``clean9``, holds ``clean10``'s figures too. ``make views THREADS=12`` (2 min 1 s)
and ``make views-check THREADS=12`` then ran in the same clone and ended in
``views-check PASS`` for the top session and for each corner, with the same insertion delays
and slacks as the views of ``clean9`` (``views.rst``)::

   views: slow_1p08V_125C clk rise insertion 2.962 to 4.061 ns, register mean 3.497 ns
   views: slow_1p08V_125C func setup slack 0.068 ns, hold slack 0.160 ns
   views: fast_1p32V_m40C func setup slack 1.888 ns, hold slack 0.041 ns
   views-check PASS

Layout ``clean9``
-----------------

The layout comes from ``make signoff`` in a clean clone of 918e434 (``clean8`` in
``make_signoff.rst``), whose round after routing was run again at 7ee9fd5 and at 6029563.
The commits after 918e434 change only ``flow/eco.tcl``, two report targets of
``scripts/checks.mk`` with their script, and the documents, so every earlier stage of
``clean8`` stands. The release commands ran in a clone of 5554966 holding that build, with
the build folder at the same depth as the flow's own, since the platform's ``klayout.lyt``
finds its LEF files relative to the DEF's folder.

Sign-off of clean9
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` started at 22:08 and ended at 22:30. Make
found every stage up to date and redid only the GDS merge, which ORFS repeats on every
``finish``. The sign-off and the project checks then ran::

   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  lvs          14 of 14 items passed, 1038 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   XCHECK PASS
   spread 0.985 ns (twiddle_1_coefficient 2.633 to butterfly_6 3.619), limit 1.30 ns
   PASS stage slack
   SCAN PASS
   PASS clock channels
   PASS control fanout

``lock`` is not applicable in such a clone, which has no locked limits beside it to compare;
``signoff lock`` passes in the project's working tree. The ``record`` check compared the
figures with ``runs/signoff.csv`` of ``clean8``'s record run, all 20 within 2%.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner and mode (slow, func)
     - +0.068 ns
   * - hold slack, worst corner and mode (fast, func)
     - +0.041 ns
   * - ``clk`` port skew at slow, typical, fast
     - 0.264, 0.168, 0.123 ns (at most 0.5)
   * - ``pclk`` port skew at slow
     - 0.129 ns (at most 0.6)
   * - clock pin slew at typical
     - 88 ps
   * - static IR drop
     - 0.110%
   * - power on the workload run, typical
     - 80.15 mW
   * - placed cells, cell area
     - 77,361, 1,283,314 um2
   * - stage slack spread
     - 0.985 ns

Views of clean9
~~~~~~~~~~~~~~~

``make views THREADS=3`` (2 min 1 s) and ``make views-check THREADS=3`` ran in a second clone
of 5554966 holding the same build. The read-back ended in ``views-check PASS`` for the top
session and for each corner; ``views.rst`` has its lines and the arcs against their budgets.

Record of clean9
~~~~~~~~~~~~~~~~

The sign-off command refuses ``--record`` together with ``--release``, so
``signoff run signoff/e5_acq.toml --record -j 11`` ran on its own on ``clean9`` afterwards,
from 22:35 to 23:18 (43 min 6 s, DRC alone 2,578 s, beside the start of another flow run)::

   PASS  drc          3 of 3 items passed, 2578 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS e5_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (setup +0.068 ns, hold +0.041 ns, 80.15 mW), equal to
the release run's.
