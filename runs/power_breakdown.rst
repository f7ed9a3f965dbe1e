Power breakdown of release 1.1.1
================================

``make power POWER_SIGNOFF=<rel11e sign-off folder> POWER_NAME=rel11e THREADS=3`` at commit
``9aa61d9`` read the sign-off output of the release 1.1.1 run (``rel11e``: ``final.odb``, its
typical SPEF, ``power/instances.tsv`` and ``report.json``) and wrote the tables in
``runs/power/rel11e/``. It took about 8 minutes, 5 of them the Verilator build of the netlist
with its probe. ``doc/power.rst`` explains the method and reads the figures.

Agreement with sign-off
-----------------------

The split of sign-off's own table adds up to sign-off's figure, and our own activity, taken as
one window, lands 0.17% below it::

   power breakdown whole run, sign-off table
   total 80.798 mW: internal 62.852, switching 17.926, leakage 0.0199
   sign-off power_mw 80.798, difference -0.000%
   power probe: 78111 net bits, end 1165903.156 ns
   phase_power: activity on 264528 pins, none on 0 (e.g. )
   whole run as one window 80.659 mW, sign-off power_mw 80.798, difference -0.171%

The probe sees the same 264,528 pins that sign-off annotated, and the run ends at
1,165,903.156 ns, the time of sign-off's own activity window. The bench printed the same
figures as in sign-off (``search_start_ns 573855``, ``search_end_ns 866295``, 512 and 294
cycles) and ended in ``BENCH PASS``.

By class, the window and the sum of the phases compare as follows (``phases.txt``)::

   class       window mW  phases mW  difference % of total  scale used
   clock_tree     38.514     38.514                 +0.000       1.000
   register       31.982     31.623                 -0.445       1.000
   logic           6.720      6.725                 +0.006       1.000
   macro           3.414      5.717                 +2.855       0.597

The SRAM macros' clock energy carries ``when`` conditions over their enables, and OpenSTA
takes the probability of a condition from the pins' duties. Inside a pass the enables are high
half the time and in the capture never, so the phases give the conditions more weight than the
whole run does. The phase tables scale the macros by 0.597. The registers' own conditions move
them by 0.45% the other way, which we leave as it is.

The first run of the probe sampled at whole nanoseconds, because ``$realtime`` in the netlist
module came out rounded, and its 50 ps step fell to nothing. Its toggle counts were the same
as now, bit for bit (1,073,639,414 over the run); only the time high changed. The probe now
runs the netlist in picoseconds and counts ``$time``.

Phases
------

``runs/power/rel11e/phases.tsv`` gives each interval. The capture runs from 2,917 to 565,122 ns
(48.2% of the run), the replica load from 565,861 to 573,418 ns, the search from 573,923 to
866,073 ns and the zoom from 867,256 to 1,164,946 ns. The register-level record of the same
run (``runs/power_gating.rst``) counts the same 64,651, 869, 33,596 and 34,233 cycles.

Checks that fail
----------------

Each step stops with a message and a non-zero exit when its input is wrong. Seen on these
inputs (``build/power/failcheck``):

* ``breakdown.py`` given ``t1``'s table against ``rel11e``'s sign-off report:
  ``POWER BREAKDOWN FAIL: total 63.736 mW differs from sign-off's 80.798 mW by -21.12%``
* ``breakdown.py`` given a table of another database:
  ``POWER BREAKDOWN FAIL: 722 instances of the power table are not in the cell table, e.g.
  ['clkbuf_0_transform_clk', ...]``
* ``phases.py`` with ``zoom.act`` missing:
  ``POWER BREAKDOWN FAIL: cannot read act/zoom.act``
* ``activity`` on a netlist without ``u_seq.state[1]``: ``probe.py: no net u_seq.state[1]``,
  then ``POWER ACTIVITY FAIL: no probe for .../nostate.v``
* ``run`` on a database that does not exist: ``POWER FAIL: cell classes, see .../cells.log``

* ``phase_power.tcl`` given an activity file without the net ``net24165``:
  ``phase_power: no activity for 2 pins, e.g. wire24166/X u_fftd128.u_mem/A_REN``, and the
  run script stops on the missing ``PHASE POWER DONE``. This check was added after the
  ``rel11e`` and trial tables were made, where every pin had activity.

``activity`` also fails when the bench does not end in ``BENCH PASS``; that was not tried
with a failing bench.

Not checked
-----------

The unit of a cell without a hierarchical name comes from the cells it drives, which puts
shared logic in one unit only. Glitches are not counted, as in sign-off. The activity is that
of one run, the workload with seed 1.
