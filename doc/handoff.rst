======================
e5_acq hand-off note
======================

This note goes with the views of ``e5_acq`` handed to chip integration. It gives the fixed
latency from the sample-record read to the product-buffer write, the control registers that
placed timing could have called to be cloned, and the netlist that the equivalence checks
cover. Placement,
supplies, clocks, resets, test and power are in ``integration.rst``.

The views are those of layout ``clean9``, the release layout. It is the layout of
``make signoff`` from a clean clone of commit 918e434, whose round after routing was run again
at commits 7ee9fd5 and 6029563. Its sign-off, ``make signoff SIGNOFF_FLAGS=--release`` in a
checkout of commit 5554966, ended in ``SIGNOFF PASS`` with no check failed, and the project's
own checks after it passed too, so the block is signed off. ``make views`` wrote the views from
the same database (``runs/views.rst``).

Views
=====

``make views`` writes the views of the routed layout into ``build/views``.

.. list-table:: Hand-off views (layout clean9)
   :header-rows: 1

   * - file
     - content
   * - ``e5_acq.gds``
     - layout, SRAM macros merged in
   * - ``e5_acq.lef``
     - abstract with pins, TopMetal1 supply straps and obstructions on Metal1 to TopMetal1
   * - ``e5_acq.v``
     - netlist of the final database with the antenna diodes, without fill and tap cells
   * - ``e5_acq_slow_1p08V_125C.lib``, ``e5_acq_fast_1p32V_m40C.lib``
     - timing models, each written in a session with only its own corner loaded, from
       ``func.sdc`` without the input driving cell
   * - ``e5_acq.spef``, ``e5_acq_slow_1p08V_125C.spef``, ``e5_acq_fast_1p32V_m40C.spef``
     - the final extraction (OpenRCX, nominal) and its copies with the capacitance of each
       corner (1.12 and 0.88), as sign-off scales it
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the functional and scan shift modes

``make views-check`` reads the views back as chip integration would and fails on any miss.
On ``clean9`` it ended with ``views-check PASS`` (``runs/views.rst``).

Fixed latency
=============

The latency from the record read of a block's first word to the product-buffer write of
its first product is 294 ``clk`` cycles, against the limit of 296. It includes the
transform's 255 cycles of feedback delay. The sequencer's block time tags fix it, so it does
not depend on the block, the code Doppler or the data. The event times and the register
budget behind it are in ``spec.rst`` (Schedules and latency).

The sequencer measures the latency of every block from the two events themselves and keeps
the least and the largest value of the last pass in ``LATENCY``. After every pass the
testbench reads ``LATENCY`` and ``BLOCK_CYCLES`` and fails unless the least and the largest
value are both 294 and the block interval is 512 cycles. The ``workload`` run prints the
result as ``FIGURE latency_cycles 294`` and ``FIGURE block_cycles 512``.

.. list-table:: Latency in the testbench (layout clean9, sign-off ``bench`` and ``gatesim``)
   :header-rows: 1

   * - runs
     - design
     - passes checked
     - ``LATENCY`` least and largest
     - ``BLOCK_CYCLES``
   * - ``workload`` (seed 1)
     - RTL
     - 2 (search and zoom)
     - 294 and 294
     - 512
   * - the eleven runs with a pass (all but ``apb``)
     - RTL
     - 21
     - 294 and 294 in each pass
     - 512
   * - every run, from three random starts and from all ones
     - synthesized and final netlists
     - as on the RTL
     - 294 and 294 in each pass
     - 512

To run it again from the project's root::

   signoff run signoff/e5_acq.toml --only bench

This runs all twelve runs on the RTL (88 s in the sign-off run of ``clean9``). The figures
are in ``build/signoff/e5_acq/report.json`` (``bench_latency_cycles``,
``bench_min_latency_cycles`` and ``bench_max_latency_cycles``), and the log of the workload
run is ``build/signoff/e5_acq/bench/run.test=workload,seed=1.log``. ``--only gatesim`` repeats the
runs on the synthesized and the final netlist of ``build/flow``.

After routing, the worst setup slack of the arithmetic stages on this path spreads over
0.985 ns, from twiddle_1_coefficient at 2.633 ns to butterfly_6 at 3.619 ns (``make
stage-slack`` in the sign-off run of ``clean9``), within the limit of 1.3 ns.

Cloned registers
================

No register is cloned. The transform keeps its controls local: each butterfly stage has its
own position counter, the two delay stages have their own write/read phase, the frame kind
travels with the data, and each NCO has one phase register. ``make control-fanout`` reads
the fan-out tree of each of these registers on the placed database and after the clock tree
(``scripts/control_fanout.tcl``), with its worst setup slack, its repeater delay and, for the
two BIST registers that reach all eight macros, the spread of their arrivals at the macros.
A clone is called for only where a large tree sits on a path within 0.5 ns of the design's
worst slack, or where the macro arrivals spread near it. On ``clean9`` no line of the report
calls for one (``25 other registers surveyed, 0 call for a clone`` and ``PASS control fanout``
for both databases). Its placed and tree databases are the same files as those of ``clean8``,
whose report reads the same. The registers nearest to a clone, after the tree, where the
design's worst slack is -0.152 ns:

.. list-table:: Control registers nearest to a clone (layout clean9, ``4_cts.odb``, slow corner)
   :header-rows: 1

   * - register
     - sinks
     - slack after the tree, ns
     - repeater share of the path
     - reason for no clone
   * - ``u_fft.u_twiddle1.position``
     - 5
     - 0.067
     - 0%
     - the path is the table lookup, no tree
   * - ``u_fft.u_twiddle2.position``
     - 5
     - 0.100
     - 0%
     - the path is the table lookup, no tree
   * - ``u_fft.conjugate_last``
     - 28
     - -0.071
     - 17%
     - the path is the stage 8 halving add
   * - ``u_resampler.phase``
     - 133
     - 0.326
     - 7%
     - the path is the sine table lookup, with 0.374 ns of tree
   * - ``u_fft.u_delay2.phase``
     - 201
     - 1.708
     - 84%
     - large tree, but 1.7 ns of slack
   * - ``u_bist_mux.mode``
     - 19
     - 2.558, also at the macro pins
     - 18%
     - macro arrivals spread 2.1 ns with 2.6 ns of slack

These slacks are read with the SDC that the flow wrote beside ``4_cts.odb``. It adds 2.7 ns of
setup uncertainty on the arithmetic stage registers during repair, so the first four slacks
read low there. The reading of the same database with ``constraints/func.sdc``, which
``runs/control_fanout.rst`` gives for ``clean5``, was not repeated on ``clean9``. The full
table is in ``runs/control_fanout.rst``, and ``make signoff`` repeats the report
(``make control-fanout``).

Equivalence
===========

Equivalence must pass on the netlist that this note describes. For ``clean9`` that is the
netlist of ``6_final.odb`` of the sign-off run described above, from which ``e5_acq.v`` was
written. Sign-off's ``equiv`` check passed and proved it equal to the synthesized netlist (170
of 170 outputs, the next state, clock, edge, reset and set of 9,102 of 9,102 registers, and
1,898 of 1,898 macro inputs). Its ``rtl`` check passed and proved it equal to the RTL (170
outputs, 9,473 register next states, the clocks and resets of 9,206 registers, and 1,898
macro inputs). Both compare with ``scan_en`` and ``test_mode`` at 0 and leave the scan
outputs out.

Sign-off compared its own export of that database, and ``e5_acq.v`` was written from the same
``6_final.odb``.

A netlist changed after ``clean9``, by a clone or an ECO, needs both checks again
before it is handed over::

   signoff run signoff/e5_acq.toml --only equiv,rtl
