Register and clock-gate activity on the workload run
====================================================

``e5_acq`` has 9,489 flop bits in 535 register banks, where a bank is one register variable of
one instance (``u_fft.u_stage3.out_re``, or all eight entries of ``u_peak_sort.list_power``).
Six ``clock_gate`` instances stop the capture, replica intake, resampler, transform and code
multiply, zoom store and reader, and the sequencer's configuration copies. The peak sort, the
sequencer's timeline, ``bist_mux``, the SRAM wrapper read registers and the crossings run on
the free-running ``clk``, and ``acq_regs`` on ``pclk``. Release 1.1.1 draws 80.80 mW on the
testbench's workload run, 38.54 mW of it in the clock network and 31.98 mW in registers
(``doc/integration.rst``). This record gives the RTL facts on which finer gates for release 1.2
can be planned.

How the figures are made
------------------------

``scripts/power/gating``, run from the checkout's root, writes its tables to
``build/power/gating/``. Yosys reads the RTL of ``design.json`` with ``read_slang`` and lists
every flop after ``proc``, each named after its variable, with its clock traced to ``clk``,
``pclk`` or the output of a ``clock_gate`` (read as a black box, so its instances keep their
module name). After ``proc`` the flops still carry their enables in feedback muxes, so
``opt_clean`` and ``opt_dff -nosdff`` are run on a copy to give the enable of each bit as the
``EN`` of an ``$adffe``. ``gating_observer.py`` then writes a top that instantiates
``e5_acq_tb`` unchanged, as the white-box runs do, and only reads the design through
hierarchical references. At every falling edge of ``clk`` and ``pclk`` it writes one line with
each bank's change since the last falling edge, the enable logic (written out as SystemVerilog
over named signals), the six gate enables, ``u_seq.state``, ``u_seq.mode`` and every one-bit
named signal. The top is built with the flags of sign-off's testbench build and run with
``+test=workload +seed=1 +period_ns=8.696 +verilator+seed+1 +verilator+rand+reset+1``.
``gating_report.py`` makes the tables from the two traces.

The rules we count by:

* A cycle starts at a rising ``clk`` edge. Its phase is ``reset`` if ``rst_n`` is low at that
  edge, and otherwise follows the state after the edge: ``capture`` (CAPTURE), ``replica``
  (REPLICA, REPLICA_FRAME), ``search`` or ``zoom`` (PASS, COPY with ``mode`` 0 or 1) and
  ``idle`` (IDLE, SETTLE, DRAIN).
* A bank on a gated clock gets an edge when its gate enable was high in the cycle before,
  which is what the gate's latch passes. A bank on ``clk`` or ``pclk`` gets every edge. A
  ``pclk`` edge belongs to the ``clk`` cycle under way.
* A signal gates an edge with its value in the cycle before the edge. It is a valid gate for
  a bank when it is never low at an edge where a bit of the bank changes (no misses). Its
  coverage is the share of the bank's unchanged edges at which it is low.

The run takes about 250 s with the build on four threads (``JOBS``), nearly all of it the
Verilator build. The simulation itself takes 2 s. The figures below come from the run of
``bd6fa65``, whose RTL and testbench are those of ``fba66dd`` (release 1.2 opened).

Checks
------

The script fails with ``GATING FAIL`` and a non-zero exit when Yosys, the observer, the build
or the run fails, when the run log does not end in ``BENCH PASS`` or holds an error, when a
flop matches no variable or has a clock that is none of ``clk``, ``pclk`` and a gate output,
when a signal named in ``gating_candidates.tsv`` is not in the netlist, or when a total does
not add up. It also holds the traces to the simulation itself:

* Each gate's edges, counted from its enable in the cycle before, must equal the rising edges
  of its ``gclk`` counted in the simulation (64,657, 67,841, 875, 4, 68,716 and 34,239).
* No bank on a gated clock may change at an edge where its clock did not tick, and no bank may
  change at an edge where its RTL enable was low, outside reset. This also checks the enable
  logic that the observer writes out.
* The observer saw 134,074 rising ``clk`` edges. The bench prints its count of 134,073 before
  it counts the last edge, at which it calls ``$finish``, so the tables hold the 134,073
  cycles that start at edges 1 to 134,073. Their phases add up to 134,073.
* The search phase must start within 14 ``clk`` cycles after ``FIGURE search_start_ns`` (the
  end of the bench's COMMAND write) and end within 24 ``pclk`` cycles before
  ``FIGURE search_end_ns`` (the STATUS read that shows the pass done).

We saw it fail three times. With a candidate renamed to ``u_peak_sort.load_first``::

   GATING FAIL: candidate u_peak_sort.load_first of u_peak_sort.word_a is not a signal of the netlist

With ``RUN_TIMEOUT=1``, which cuts the run short::

   GATING FAIL: the run hung past 1 s, see .../build/power/gating_bad/run.log

And ``gating_report.py`` on the same run with the ``BENCH PASS`` line removed, and with the
clock trace cut to 100,000 lines::

   GATING FAIL: the run does not end in BENCH PASS (last line: run workload: 2 passes checked, 16 candidate words, 134073 cycles)
   GATING FAIL: clock trace has 100000 lines for 134074 clk edges

The bench's own lines of this run are the same as those of
``tests/whitebox/run test=workload,seed=1``, FIGURE lines and 134,073 cycles included, so the
observer does not change the run. That comparison was made once and is not part of the
script.

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - share
     - interval (first to last edge)
   * - reset
     - 29
     - 0.02%
     - 4.3 to 247.8 ns
   * - idle
     - 695
     - 0.52%
     - five intervals between the commands
   * - capture
     - 64,651
     - 48.22%
     - 2,917.5 to 565,113.9 ns
   * - replica
     - 869
     - 0.65%
     - 565,861.8 to 573,409.9 ns (315 cycles of intake, 554 of the frame)
   * - search
     - 33,596
     - 25.06%
     - 573,923.0 to 866,065.1 ns
   * - zoom
     - 34,233
     - 25.53%
     - 867,256.4 to 1,164,937.9 ns

``FIGURE search_start_ns 573855`` lies 68.0 ns (7.8 cycles) before the first search edge and
``FIGURE search_end_ns 866295`` 221.2 ns (25.4 cycles) after the end of the last search cycle.

Unit clock gates
----------------

Share of cycles in which the enable is high:

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - run
     - idle
     - capture
     - replica
     - search
     - zoom
   * - ``u_capture_gate``
     - ``capture_clock_en``
     - 48.2%
     - 0.9%
     - 100%
     - 0
     - 0
     - 0
   * - ``u_replica_gate``
     - ``replica_clock_en``
     - 0.65%
     - 0.9%
     - 0
     - 100%
     - 0
     - 0
   * - ``u_pass_gate``
     - ``pass_clock_en``
     - 50.6%
     - 1.7%
     - 0
     - 0
     - 100%
     - 100%
   * - ``u_transform_gate``
     - ``transform_clock_en``
     - 51.3%
     - 2.6%
     - 0
     - 100%
     - 100%
     - 100%
   * - ``u_zoom_gate``
     - ``zoom_clock_en``
     - 25.5%
     - 0.9%
     - 0
     - 0
     - 0
     - 100%
   * - ``u_seq.u_copy_gate``
     - ``u_seq.command``
     - 4 cycles
     - 0.6%
     - 0
     - 0
     - 0
     - 0

No enable is high in reset. The idle shares are the settle cycles before each command and
the three-cycle tail after it.

Registers
---------

Of 780.7 million flop-edges (bits times clock edges) in the run, 550.3 million (70.5%) leave
the flop unchanged.

.. list-table::
   :header-rows: 1

   * - clock
     - bits
     - flop-edges (M)
     - unchanged
   * - ``clk``
     - 2,983
     - 399.9
     - 96.0%
   * - ``u_transform_gate``
     - 3,266
     - 224.4
     - 12.9%
   * - ``u_pass_gate``
     - 1,230
     - 83.4
     - 81.3%
   * - ``pclk``
     - 674
     - 39.3
     - 99.99%
   * - ``u_zoom_gate``
     - 669
     - 22.9
     - 95.3%
   * - ``u_capture_gate``
     - 165
     - 10.7
     - 79.9%
   * - ``u_replica_gate``, ``u_seq.u_copy_gate``
     - 502
     - 0.06
     - 76%

By unit the largest unchanged shares are ``u_peak_sort`` (1,216 bits, 156.8 M unchanged
flop-edges, 96.2%), ``u_bist_mux`` (862 bits, 115.6 M, 100%), ``u_resampler`` (67.8 M, 81.3%),
``u_seq`` (58.0 M, 94.5%) and ``u_regs`` (37.9 M, 99.99%). ``u_fft`` (2,666 bits) and
``u_code_mult`` (600 bits) leave only 11.9% and 17.6% of their flop-edges unchanged. The
capture phase alone gives ``clk`` 192.9 M flop-edges, 99.5% of them unchanged.

The 20 largest banks by bits times unchanged edges, with the signal that could gate each:

.. list-table::
   :header-rows: 1

   * - bank
     - bits
     - clock
     - unchanged edges
     - could be gated by
     - coverage
     - found by
   * - ``u_peak_sort.list_power``
     - 192
     - clk
     - 99.93%
     - ``u_peak_sort.insert``
     - 100%
     - RTL reading (its own eight entry enables cover the same)
   * - ``u_peak_sort.queue_power``
     - 184
     - clk
     - 99.999%
     - ``u_peak_sort.copy``
     - 100%
     - RTL enable
   * - ``u_peak_sort.queue_phase``
     - 136
     - clk
     - 99.999%
     - ``u_peak_sort.copy``
     - 100%
     - RTL enable
   * - ``u_peak_sort.list_phase``
     - 136
     - clk
     - 99.96%
     - ``u_peak_sort.insert``
     - 99.97%
     - RTL reading
   * - ``u_bist_mux.bist_rdata``
     - 64
     - clk
     - never changes
     - ``|u_bist_mux.return_valid``
     - 100%
     - RTL enable
   * - ``u_bist_mux.edge_mask``, ``edge_wdata``
     - 64 each
     - clk
     - never change
     - ``bist_men``
     - 100%
     - RTL enable
   * - ``u_bist_mux.fftd_bist_bm``, ``fftd_bist_din``, ``rec_bist_bm``, ``rec_bist_din``
     - 64 each
     - clk
     - never change
     - ``u_bist_mux.edge_en``
     - 100%
     - RTL reading (RTL enable is ``edge_men`` and the select)
   * - ``u_bist_mux.fftd_return``, ``rec_return``
     - 64 each
     - clk
     - never change
     - ``u_bist_mux.bist_active``
     - 100%
     - RTL reading (RTL enable is the OR of ``read_wrapper``)
   * - ``u_peak_sort.queue_lag``
     - 64
     - clk
     - 99.999%
     - ``u_peak_sort.copy``
     - 100%
     - RTL enable
   * - ``u_peak_sort.list_lag``
     - 64
     - clk
     - 99.96%
     - ``u_peak_sort.insert``
     - 99.97%
     - RTL reading
   * - ``u_rec0.dout``, ``u_rec1.dout``
     - 64 each
     - clk
     - 99.24%
     - ``read_issued`` of the wrapper
     - 100%
     - RTL enable
   * - ``u_peak_sort.word_a``, ``word_b``
     - 61 each
     - clk
     - 99.99%
     - ``u_peak_sort.load_a``, ``load_b``
     - 100%
     - RTL enable
   * - ``u_regs.zoom_phase``
     - 136
     - pclk
     - 99.99%
     - its eight write decodes, any high
     - 99.99%
     - RTL enable (``u_regs.write`` alone covers 99.95%)

Every gate in this table has no miss. Ranks 21 to 30 are ``u_fftd64.dout`` and
``u_fftd128.dout`` (their ``read_issued``, 99.8% and 99.6%), ``u_peak_sort.queue_block`` and
``list_block``, the rotator's first registers ``u_resampler.u_rotator.real_1`` and ``imag_1``,
and four more ``u_bist_mux`` banks. The full list with every signal tried is in ``banks.tsv``
and ``signals.tsv``.

What we found
-------------

* The register enables are already the gates. For every bank of the top 30 but the rotator,
  the RTL enable or a named signal behind it is low at 99.6 to 100% of the unchanged edges and
  never low at a change (for the ``u_bist_mux`` banks only because they never change), so a
  tool that turns enables into clock gates would catch them.
* ``u_bist_mux`` holds 862 flop bits on the free-running ``clk`` that never change in a
  functional run: 115.6 M flop-edges, 21% of all unchanged ones. It is quiet as a whole at
  every edge outside reset and idle.
* ``u_peak_sort`` (1,216 bits) runs on the free-running ``clk`` and is quiet as a whole at
  every edge of the capture phase and at 96% of idle edges. In a pass some register of it
  changes at every edge, since its square and offer registers take the transform output
  without an enable.
* ``u_regs`` (650 bits on ``pclk``) changes at 106 of 58,295 ``pclk`` edges, all in idle
  cycles around the register writes and status reads of each command. Every configuration
  register loads only on ``u_regs.write``.
* ``u_seq`` on ``clk`` is never quiet in the capture phase, because the latency monitor's
  ``write_age`` (16 bits) counts at every cycle until it saturates at 65,535, and ``read_age``
  (9 bits) until 511. Apart from these two counters its banks change at two edges of the
  capture, as it starts.
* ``u_transform_gate`` is open during the 315 cycles of replica intake, when no frame is in
  the transform. The stage counters, twiddle positions and delay-ring phases of ``u_fft`` and
  the position counters of ``u_code_mult`` run at every edge whether a frame is in flight or
  not, so neither unit is ever quiet as a whole, and the read registers of the delay macros
  change at 37% and 44% of the replica-phase edges.
* ``u_zoom_gate`` is open for the whole zoom pass, but ``u_zoom_read`` is quiet at 98.5% of
  those edges, since it works only after block 63. ``u_resampler`` is quiet at 72% of its
  edges in both passes, the time between its blocks.
* ``u_resampler.u_rotator.real_1`` and ``imag_1`` (240 bits) have no enable. The valid bit
  that runs beside them (``u_resampler.valid_pipe[5]``) covers every unchanged edge but is
  low at 253 changes, where the rotator takes data of no sample: 125 each at 3 and 9 cycles
  after a block start, 2 at 142 cycles after the start of one block in each pass (the same
  block of the record), and the first edge of the resampler's clock in the run. The
  block-active flag ``u_resampler.active`` misses 3 changes, the last three of these, with a
  coverage of 97.5%. At that first edge the registers leave their reset value of 0 for the
  value of an empty product, which is not 0.
* ``u_product.a_dout`` and ``a_read_issued`` (33 bits) are clocked at every edge, but port A of
  the product buffer is never read in function (``a_ren`` is tied to 0), only by the memory
  test.
* 60 of the 9,489 flop bits are constant or unused, so synthesis drops them: 24 bits of
  ``u_replica_in.stg_din``, 13 of the rotator's ``real_1`` and ``imag_1``, 10 in the Farrow
  lanes and weights, 6 in ``u_code_mult.mult_re`` and ``mult_im``, and the unconnected
  ``u_code_mult.first_write_frame`` (6) and ``u_zoom_read.done`` (1).

What was not checked
--------------------

* One run only, the workload with seed 1. A signal without a miss here is not shown to be a
  valid gate in other runs. The ``u_bist_mux`` banks never change in this run, so it cannot
  reject any gate for them, and their entries rest on the RTL and the interface alone.
* The candidates read from the RTL are listed in ``scripts/power/gating_candidates.tsv`` with
  their reasons. The scan over every one-bit signal is a hint only: it finds signals that
  happen to match this run (such as ``~u_fft.u_stage2.pending`` for the rotator).
* Enables and candidates of the ``pclk`` banks are sampled at the falling ``pclk`` edge. A
  signal that crosses from ``clk`` can change between that sample and the next rising edge.
  The configuration registers depend on APB inputs only.
* Nothing here is in mW. The counts are per bank, not per bit toggle, and neither the clock
  tree, the gate cells nor the SRAM clock pins are modelled.
* The timing of a new gate's enable path was not looked at.
