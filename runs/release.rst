Release 1.0
===========

Release 1.0 is commit 5554966 (tag ``v1.0``) with layout ``clean9``. The layout comes from
``make signoff`` in a clean clone of 918e434 (``clean8`` in ``make_signoff.rst``), whose round
after routing was run again at 7ee9fd5 and at 6029563. The commits after 918e434 change only
``flow/eco.tcl``, two report targets of ``scripts/checks.mk`` with their script, and the
documents, so every earlier stage of ``clean8`` stands. The release commands ran in a clone of 5554966 holding that build, with
the build folder at the same depth as the flow's own, since the platform's ``klayout.lyt``
finds its LEF files relative to the DEF's folder.

Sign-off
--------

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

Views
-----

``make views THREADS=3`` (2 min 1 s) and ``make views-check THREADS=3`` ran in a second clone
of 5554966 holding the same build. The read-back ended in ``views-check PASS`` for the top
session and for each corner; ``views.rst`` has its lines and the arcs against their budgets.

Record
------

The sign-off command refuses ``--record`` together with ``--release``, so
``signoff run signoff/e5_acq.toml --record -j 11`` ran on its own on ``clean9`` afterwards,
from 22:35 to 23:18 (43 min 6 s, DRC alone 2,578 s, beside the start of another flow run)::

   PASS  drc          3 of 3 items passed, 2578 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS e5_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (setup +0.068 ns, hold +0.041 ns, 80.15 mW), equal to
the release run's.
