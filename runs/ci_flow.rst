CI flow check
=============

``make ci-flow`` builds the ``ci`` variant from synthesis to global placement (6 minutes at 8
threads), checks constraints, macros and supplies in both modes
(``scripts/check_constraints.tcl``), holds the placed design to the floorplan and scan targets
(``scripts/check_floorplan.tcl``), and runs ``signoff run --early`` on ``3_3_place_gp.odb``.

The first run failed on the supply check, because timing-driven placement had left its
buffers unconnected, and on the halo check, because global placement overlaps the halos
before legalization. Supplies are now connected after placement. Halo intrusion is counted
only on legalized databases (``CHECK_LEGAL=1``), and ``3_place.odb`` has none.

The first early sign-off failed ``sdc``, since the locked budgets give no entry for the scan
ports in functional mode, the functional ports in shift, or the drivers of the clock, reset
and test pins. ``signoff/e5_acq.toml`` now adds them, and the early run passes::

   PASS  constrained  19 of 19 items passed, 39 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  sdc          21 of 21 items passed, 39 s

The target check was seen to fail on a bad input, the floorplan database before macro and
pin placement (``2_1_floorplan.odb``), with 442 failures, among them::

   FAIL u_rec1 is R0, planned MX
   FAIL channel between u_rec1 and u_rec0 is -191.3 um, not 150
   FAIL u_rec0 has no halo blockage of 10 um on its pin edge and 40 um elsewhere
   FAIL pin apb_paddr[0] is on the '' edge, planned 'bottom'

On the placed database it passes at 52.4% utilization with 8 chains (seven of 1,108 or 1,109
clk flops and one of 672 pclk flops).

At a48c8a1 (RTL of 181a76e) ``.ci/run`` passed in a fresh clone with an empty ``HOME``, four
threads and a bare environment (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE``): the model self-check, ``design``, ``bench``, ``coverage``
and ``mutants``, ``XCHECK PASS``, the constraint and floorplan checks (53.0% utilization,
chains of 1,204 or 1,205 clk flops and one of 672 pclk flops) and ``signoff run --early``
(``constrained``, ``exceptions``, ``sdc`` pass). ``lock`` is not applicable in such a clone.

At f475f3b ``.ci/run`` passed again the same way (four threads, ``env -i`` with ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``) in 17 min 8 s. Every step
passed as before; the floorplan check read 53.3% utilization after global placement, up from
53.0% with the 729 SRAM pin buffers.

At ff04688, after the net names of the new buffers changed, ``.ci/run`` passed again the same
way with eight threads in 12 min 33 s.

At 5de1b69, after the clock tree, round-after-routing and report target changes, ``.ci/run``
passed again the same way with three threads in 19 min 13 s (``env -i`` with ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``). An earlier pass at 918e434
took 18 min 6 s. CI stops at global placement, so the flow changes after it are not exercised
there.

At bf22e5f, the first commit with spare clusters, ``.ci/run`` (three threads, ``env -i``
with ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``)
failed after 16 min 45 s. Model, bench, coverage, mutants and ``XCHECK PASS`` passed; the
constraint check on the placed database failed::

   FAIL func: check_setup reports
   Warning: There are 150 unclocked register/latch pins.
     spare_0_flop/CLK

Those are the spare flops, whose clocks are tied low. The check now drops that list when it
holds spare flop clocks alone. On the same CI placement it then passed in both modes
(``check: func: 150 unclocked pins, all of them spare flop clocks``), failed on a scratch
copy with one real flop's clock left open (151 pins, ``u_peak_sort.show_b[0]``), and
``scripts/check_floorplan.tcl`` (53.3%, eight chains) and ``signoff run --early`` (4 passed)
passed on it as well. ``.ci/run`` was not run again as a whole after that change.

At b52bee4 ``.ci/run`` passed as a whole in a fresh clone (three threads, ``env -i`` with
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``) in
19 min 26 s: ``design``, ``bench``, ``coverage`` and ``mutants`` pass, ``XCHECK PASS``, the
constraint check passes in both modes (``check: func: 150 unclocked pins, all of them spare
flop clocks``, ``0 unmatched queries``), the floorplan check reads 53.3% with eight chains
(seven of 1,204 or 1,205 clk flops, one of 672 pclk flops), and ``signoff run --early``
passes ``constrained``, ``exceptions`` and ``sdc``.

At d0edc75, the release commit 20a9be0 with records, the metal-only trial through a spare
flop and its probe added, ``.ci/run`` passed again the same way with four threads in 14 min
41 s: every step as at b52bee4 (``XCHECK PASS``, ``check: func: 150 unclocked pins, all of
them spare flop clocks``, 53.3% with eight chains, ``constrained``, ``exceptions`` and ``sdc``
passing in the early sign-off).

At 7b8fae2, with the reset rule and the white-box runs added to ``make ci``, ``.ci/run``
passed again the same way with three threads in 19 min 30 s: ``design``, ``bench``,
``coverage`` and ``mutants`` pass, ``XCHECK PASS``, ``RESET RULE PASS: 9489 flop bits, 9487
with an asynchronous reset, 2 named exceptions``, ``WHITEBOX PASS: 12 runs``, both constraint
modes (``150 unclocked pins, all of them spare flop clocks``, ``0 unmatched queries``), 53.3%
with eight chains, and ``constrained``, ``exceptions`` and ``sdc`` in the early sign-off.
Sign-off's own mutants check, which runs only the sign-off testbench, still names the
``u_delay2.leaving`` and ``u_fftd64`` read register mutants among its survivors, as expected.

At 9f419f1, the records of release 1.1.1, ``.ci/run`` passed again the same way with four
threads in 15 min 19 s, every step printing the lines it gave at 7b8fae2.

At 447d3d9, with release 1.2 opened (``ID`` 0xE5AC0120) and the testbench for 1.2, ``.ci/run``
passed in a fresh clone with four threads and an empty ``HOME`` in 19 min 41 s. The bench now
simulates 2.04 million cycles in its twelve runs, and sign-off's ``bench``, ``coverage`` and
``mutants`` took 164, 167 and 403 s. ``XCHECK PASS``, ``RESET RULE PASS`` and
``WHITEBOX PASS: 12 runs`` followed, then the flow to global placement with its checks (53.0%
at the floorplan and 53.3% after global placement, eight chains of 1,204 or 1,205 clk flops
and one of 672 pclk flops) and ``constrained``, ``exceptions`` and ``sdc`` in the early
sign-off. The constraint check counted 149 unclocked pins in each mode, all of them spare flop
clocks, where 7b8fae2 counted 150: this placement got 149 spare clusters (``spares: 149
clusters (148 on the lattice)``), since the clusters off the lattice are added where the
placed logic leaves a gap, and the CI placement of this commit left one fewer.

At dc1ca76, the last commit of the power plan's documents, ``.ci/run`` passed again the same
way with four threads in 19 min 52 s, every step printing the lines it gave at 447d3d9. The
one later change, in ``scripts/power/cells.tcl``, is not part of ``make ci``; on ``rel11e`` it
writes the same tables as before.

At ad5fe45, with the RTL and flow of release 1.2 (the bank gates, the gate check and proof in
``make ci``, and the mutants row in ``signoff/pending``), ``.ci/run`` passed in a fresh clone
with four threads and an empty ``HOME`` in 30 min 12 s. Sign-off's ``design``, ``bench`` and
``coverage`` passed, and ``mutants`` was open on its pending row (25 of 30 caught, as in
``rel12b``); ``XCHECK PASS``, ``RESET RULE PASS``, ``WHITEBOX PASS: 12 runs``, ``GATE CHECK
PASS`` and ``GATE PROOF PASS`` followed, then the flow to global placement with its checks and
``constrained``, ``exceptions`` and ``sdc`` in the early sign-off (148 unclocked pins in each
mode, all of them spare flop clocks, as the clusters follow the placement). The gate check added about
seven minutes, most of it its Verilator build. The commits after ad5fe45 change only records
and ``flow/eco.tcl``, whose round after routing ``make ci`` does not run.

At d1e0700, with the reset crossing mend, ``make reset-crossings`` in ``make ci`` and the bench
parts of the mend, ``.ci/run`` passed in a fresh clone with four threads and an empty
``HOME`` in 47 min 42 s, while the sign-off runs of layout ``m2`` took most of the machine.
Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` passed (``signoff/pending`` is
empty), then ``XCHECK PASS``, ``RESET RULE PASS``, ``RESET CROSSINGS PASS``, ``WHITEBOX PASS: 12
runs``, ``GATE CHECK PASS`` and ``GATE PROOF PASS``, the flow to global placement with its checks
(``check: func: 149 unclocked pins, all of them spare flop clocks``, 52.4% with eight chains),
and ``constrained``, ``exceptions`` and ``sdc`` in the early sign-off. The commits after d1e0700
change only documents and run records.

At c2300ab, the commit that names the sign-off of ``main``, ``.ci/run`` passed in a fresh clone
with eight threads and an empty ``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE``) in 39 min 37 s, with no other run beside it. Sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` passed, then ``XCHECK PASS``, ``RESET RULE
PASS``, ``RESET CROSSINGS PASS``, ``WHITEBOX PASS: 12 runs``, ``GATE CHECK PASS`` and ``GATE
PROOF PASS``, the flow to global placement with its checks (``check: func: 149 unclocked pins,
all of them spare flop clocks``, 52.4%), and ``constrained``, ``exceptions`` and ``sdc`` in the
early sign-off.
