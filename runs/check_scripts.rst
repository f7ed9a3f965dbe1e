==========================================
Project checks on the first placed design
==========================================

We ran the three project checks (``make stage-slack``, ``make xcheck`` and ``make scan-shift``)
on the databases of one flow run, from synthesis up to the clock tree, and made each of them
fail once on purpose. Routing had not finished, so the routed stage slack with extracted
SPEF and the scan shift of ``6_final.v`` have not been run yet.

Stage slack spread
==================

The script reads each database at the slow corner (``slow_1p08V_125C`` cells and SRAM
views) with ``constraints/func.sdc``. Clocks are ideal until the tree is built. Wires are
estimated from placement where there is no SPEF. A stage is the set of registers that it
ends at, and a register that only copies its input (``fwd_i``, ``k2_2``, ``carry_re``,
``delay_re``, ``out_i`` and the like) ends no stage. The ROM lookups of the rotator and of
the twiddle multipliers count as stages of those multipliers. The record read and product
write rows are SRAM access paths and are printed without counting toward the spread.

Worst setup slack in ns:

=========================  ======  =========  =========  ==========
stage                      kind    synthesis  placement  clock tree
=========================  ======  =========  =========  ==========
``record_read``            memory      1.128      0.741       0.302
``farrow_coefficients``    arith       0.612      0.286       0.196
``farrow_horner_v2``       arith       0.859      1.318       1.152
``farrow_horner_v1``       arith      -1.800      1.108       1.046
``farrow_horner_y``        arith      -0.516      0.708       0.620
``rotator_table``          arith       0.013      0.693       0.633
``rotator_products``       arith      -1.122      0.870       0.709
``rotator_k1``             arith      -1.293      0.886       0.769
``rotator_round``          arith       0.018      2.275       2.141
``transform_input``        arith       4.788      2.570       1.502
``butterfly_1``            arith       2.012      2.391       2.261
``butterfly_2``            arith       1.974      2.503       2.268
``twiddle_1_coefficient``  arith       4.652      3.319       3.234
``twiddle_1_reduce``       arith       3.356      2.948       2.777
``twiddle_1_add``          arith      -0.421      1.251       1.083
``butterfly_3``            arith       1.399      2.981       2.775
``butterfly_4``            arith       2.631      3.117       2.841
``twiddle_2_coefficient``  arith       5.146      4.774       4.699
``twiddle_2_reduce``       arith       3.217      2.842       2.625
``twiddle_2_add``          arith      -0.299      1.426       1.223
``butterfly_5``            arith       2.017      3.133       2.961
``butterfly_6``            arith       2.519      3.169       3.042
``twiddle_3_coefficient``  arith       6.577      6.229       6.212
``twiddle_3_reduce``       arith       3.357      3.043       2.918
``twiddle_3_add``          arith      -0.180      0.937       0.596
``butterfly_7``            arith       2.087      3.250       3.150
``butterfly_8``            arith       2.401      3.303       3.158
``output_conjugate``       arith       5.683      5.575       5.421
``code_multiply``          arith      -1.184      0.813       0.376
``code_rescale``           arith       0.466      1.067       0.928
``product_write``          memory      8.033      6.731       6.074
spread                                 8.377      5.943       6.016
=========================  ======  =========  =========  ==========

The synthesis column is ``1_synth.odb`` with ideal clocks and no wires. It comes before
the flow removes the buffers that ABC leaves and resizes the cells, so several multiply
stages are negative there and not after placement. The placement column is ``3_place.odb`` and the clock tree
column ``4_cts.odb`` with propagated clocks. The last run ends with::

   spread 6.016 ns (farrow_coefficients 0.196 to twiddle_3_coefficient 6.212), limit 1.30 ns
   FAIL stage slack: spread 6.016 ns exceeds 1.30 ns

So the design misses the 1.3 ns spread by a wide margin at every step. The Farrow
coefficient stage and the code multiplier sit near zero, while the twiddle coefficient
lookups, the output conjugation and the butterflies keep 2.3 to 6.2 ns. Leaving out the
lookups would still give 5.2 ns (``output_conjugate`` against ``farrow_coefficients``), so
the spread comes from where the registers are cut, not from how the stages are counted.

To see the check fail on a stage that matches nothing, we changed the ``farrow_horner_v1``
pattern to ``v1_3`` in a copy of the script and ran it on the synthesized database with
``SPREAD_LIMIT=10``. It exits with 1 after::

   farrow_horner_v1       arith          0        -
   FAIL stage slack: farrow_horner_v1: u_resampler.u_farrow.g_lane*.v1_3*/D matches nothing

The unchanged script with ``SPREAD_LIMIT=10`` ends with ``PASS stage slack`` and exits with
0, so the passing branch has been run too.

Four-state check after reset
============================

``scripts/xcheck`` passes on the RTL with the kit's SRAM and clock gate models::

   xcheck: read 0x000 gives 0xe5ac0100, pslverr 0
   xcheck: control outputs known at all 1743 clock edges after reset
   XCHECK PASS

For the failing run we copied ``design.json``, ``rtl/``, the bench and the script to a
scratch folder and removed the reset of ``read_pointer`` in ``peak_sort``. The queue then
cannot tell whether it holds a word, and ``cand_valid`` stays unknown from the first edge
after reset. The copy exits with 1 after::

   XCHECK FAIL: cand_valid is x at 191.312 ns
   XCHECK FAIL: 1736 unknown control outputs in 1743 clock edges

Scan shift
==========

On ``3_place.odb`` the trace found the eight chains that the stitch step reported, with
no inversion and no flop left out, and every chain returned all 256 compared bits at
exactly its length. ``4_cts.odb`` gave the same result behind the clock tree.

=====  =====  ======  ============
chain  clock  flops   bits in place
=====  =====  ======  ============
0      clk    1109    256 of 256
1      clk    1108    256 of 256
2      clk    1109    256 of 256
3      clk    1108    256 of 256
4      clk    1109    256 of 256
5      clk    1108    256 of 256
6      clk    1108    256 of 256
7      pclk   672     256 of 256
=====  =====  ======  ============

The 8,431 flops take about 70 s in Icarus. We broke two copies of ``3_place.odb`` at the
flop ``u_fft.u_stage3.out_re[4]``. With its ``SCD`` pin open, the trace stops and the
script exits with 1::

   SCAN FAIL: chain 1 ends at net u_fft.s3_re\[5\] after 841 flops, with 0 scan loads
   SCAN FAIL: 267 scan flops are in no chain

With its ``SCE`` pin tied low, the trace is complete and the simulation catches it::

   scan shift: chain 1, 1108 flops, 120 of 256 bits in place
   SCAN FAIL: 136 bits out of place or missing

With the kit's own Verilog cell models in place of the ones written from Liberty, the
same ``4_cts.odb`` kept only 114 to 143 of 256 bits on each ``clk`` chain, while the
``pclk`` chain passed. Those models update their flops in the active region, so flops
behind clock buffers see their neighbours' new values. This is why the script builds its
cell models from Liberty.

Not run yet
===========

The stage slack of the routed database with its SPEF, and the scan shift of the final
netlist, wait for the first routed run. Only the SPEF reading has been tried, with the
placement estimate of ``4_cts.odb`` written out as SPEF (``estimate_parasitics -spef_file``).
It read without a warning and gave the same figures as the clock tree column. The typical
and fast corners of the stage slack script have not been used.

Clock gate banks
================

Release 1.2 gates the clocks of 26 register banks with ``clock_gate`` instances, besides
the six unit gates. ``scripts/gates/gates.tsv`` lists every instance with its kind (unit,
exact or coarse), and both checks below read that one list. Yosys reads the RTL with
``read_slang`` and ``proc``, with ``clock_gate`` kept as a black box, and a bank is every
flop whose clock is the gate's ``gclk``. Either check fails when the list and the RTL
disagree, or when a listed gate clocks no flop. Their first run did exactly that, because
``u_regs.u_config_gate`` (APB configuration, on ``pclk``) had come into the RTL at f6845bb
after the list was written::

   GATE PROOF FAIL: u_regs.u_config_gate is in the RTL but not in the gate list

It is a coarse gate, since the configuration still decodes ``write`` and ``word`` under
the gated clock, and it was added to the list at 48e4986.

``make gate-check`` builds the locked testbench with Verilator (``--binary --timing``, the
flags of the sign-off bench build) under a top that adds one monitor for each gate, and
runs the 12 runs of ``design.json`` twice. The first variant uses our own model of
``sg13g2_slgcp_1`` (a latch open while ``CLK`` is low and an AND). In the second variant
the five coarse gates pass ``clk`` straight through while their latches still run, and the
exact and unit gates stay real. A closed edge is a rising edge of the gate's ``clk`` at
which the latch holds 0, which means ``enable`` and ``scan_en`` were both low. The monitor
samples the latch and the bank 0.1 ns after each edge, and an edge after a reset of the
bank is not judged. The check fails on a bank change at a closed edge, a run without
``BENCH PASS``, a gate never closed, or an open coarse gate whose ``gclk`` did not pulse at
every edge.

``make gate-proof`` proves, for each coarse gate, that its bank keeps its value at every
``clk`` edge with ``enable`` and ``scan_en`` low. SymbiYosys runs on the module that holds
the gate (``peak_sort``, ``acq_seq``, ``zoom_store`` and ``acq_regs``) with free inputs.
The gate under proof passes ``clk`` through, and every other gate of the module is a latch
and an AND, so the model has ``multiclock on``. The engine is smtbmc with z3 and the proof
is k-induction of depth 6. A reset between two edges clears the check until the next edge.
A failed, unknown or timed-out proof fails the target.

Results at 8b4bdf3
------------------

Both checks pass on the RTL at 8b4bdf3. ``make gate-check`` took 6 min 53 s, of which the
Verilator build was 396 s and the 24 runs 15 s on three jobs. The totals below are summed
over the 12 runs. Edges are counted on each gate's own ``clk``, so the capture word gates
count ``capture_clk``, the zoom holds count ``zoom_clk`` and the configuration counts
``pclk``. The closed edges and the changes were the same in both variants, and every run
printed ``BENCH PASS`` in both.

=======================================  ======  =====  =========  =========  =======  ============  ============
gate                                     kind     bits      edges     closed  changes  pulses, real  pulses, open
=======================================  ======  =====  =========  =========  =======  ============  ============
``u_capture_gate``                       unit       35  2,039,725  1,431,183        0       606,820       606,820
``u_replica_gate``                       unit       63  2,039,725  2,006,426        0        31,578        31,578
``u_pass_gate``                          unit    1,230  2,039,725    834,059        0     1,203,944     1,203,944
``u_zoom_gate``                          unit      477  2,039,725  1,762,039        0       275,964       275,964
``u_transform_gate``                     unit    3,266  2,039,725    802,482        0     1,235,522     1,235,522
``u_seq.u_copy_gate``                    unit      439  2,039,725  2,037,830        0           173           173
``u_peak_sort.u_list_gate``              coarse    472  2,039,725  2,036,380        0         3,332     2,039,725
``u_peak_sort.u_queue_gate``             exact     456  2,039,725  2,037,893        0         1,819         1,819
``u_bist_mux.g_group[0].u_group_gate``   exact     139  2,039,725  2,037,046        0         2,666         2,666
``u_bist_mux.g_group[1].u_group_gate``   exact     136  2,039,725  2,037,134        0         2,578         2,578
``u_bist_mux.g_group[2].u_group_gate``   exact      74  2,039,725  2,036,706        0         3,006         3,006
``u_bist_mux.g_group[3].u_group_gate``   exact      75  2,039,725  2,037,186        0         2,526         2,526
``u_bist_mux.g_group[0].u_return_gate``  exact      64  2,039,725  2,037,436        0         2,276         2,276
``u_bist_mux.g_group[1].u_return_gate``  exact      64  2,039,725  2,037,471        0         2,241         2,241
``u_bist_mux.g_group[2].u_return_gate``  exact      32  2,039,725  2,037,196        0         2,516         2,516
``u_bist_mux.g_group[3].u_return_gate``  exact      32  2,039,725  2,037,499        0         2,213         2,213
``u_seq.u_step_gate``                    coarse    170  2,039,725  2,033,269        0         6,443     2,039,725
``u_seq.u_block_gate``                   exact      86  2,039,725  2,035,647        0         4,065         4,065
``u_seq.u_base_gate``                    coarse     53  2,039,725  2,026,508        0        13,204     2,039,725
``u_capture.u_partial_gate``             exact      56    606,820    261,219        0       345,576       345,576
``u_capture.u_word_gate``                exact      74    606,820    563,603        0        43,192        43,192
``u_zoom_store.u_hold_gate``             coarse    192    275,964    144,886        0       131,072       275,964
``u_regs.u_config_gate``                 coarse    567    886,862    884,889        0         1,973       886,862
``u_rec0.u_dout_gate``                   exact      64  2,039,725  2,019,036        0        20,676        20,676
``u_rec1.u_dout_gate``                   exact      64  2,039,725  2,019,881        0        19,831        19,831
``u_fftd128.u_dout_gate``                exact      64  2,039,725  1,442,806        0       596,906       596,906
``u_fftd64.u_dout_gate``                 exact      64  2,039,725  1,447,249        0       592,463       592,463
``u_replica.u_dout_gate``                exact      32  2,039,725  1,454,790        0       584,922       584,922
``u_zoom0.u_dout_gate``                  exact      32  2,039,725  2,034,641        0         5,071         5,071
``u_zoom1.u_dout_gate``                  exact      32  2,039,725  2,036,688        0         3,024         3,024
``u_product.u_a_dout_gate``              exact      32  2,039,725  2,037,672        0         2,040         2,040
``u_product.u_b_dout_gate``              exact      32  2,039,725  1,448,361        0       591,351       591,351
=======================================  ======  =====  =========  =========  =======  ============  ============

``make gate-proof`` took 1 min 33 s on one thread::

   u_peak_sort.u_list_gate      peak_sort   472 bits  PASS by k-induction in 48 s
   u_seq.u_step_gate            acq_seq     170 bits  PASS by k-induction in 3 s
   u_seq.u_base_gate            acq_seq      53 bits  PASS by k-induction in 1 s
   u_zoom_store.u_hold_gate     zoom_store  192 bits  PASS by k-induction in 4 s
   u_regs.u_config_gate         acq_regs    567 bits  PASS by k-induction in 35 s
   GATE PROOF PASS

Failing runs
------------

Each change below was made in a copy of ``design.json``, ``rtl/``, ``tb/`` and
``tests/cases`` under ``build/gates/scratch``, and the scripts were run on the copy at
8b4bdf3.

=======================================================  ==========  ===================================
change in the copy                                       check       result
=======================================================  ==========  ===================================
``|| list_clear`` dropped from ``u_list_gate``'s enable  gate-check  fail, both variants
same copy                                                gate-proof  fail, ``u_list_gate`` only
``dout`` of ``sram_256x32`` clocked by ``clk``           gate-check  fail, empty bank
one term dropped from each other coarse enable           gate-proof  fail, those four gates
=======================================================  ==========  ===================================

With ``list_clear`` left out of the enable, the real gate no longer clears the list, and
five runs give wrong candidates. With the coarse gates open the bench passes, but the
monitor sees the list cleared at closed edges::

   GATE CHECK FAIL: real run test=workload,seed=1 did not print BENCH PASS (ERROR 1164981.380 ns, cycle 133968: candidate 11: expected 11007ada002500c9b8, seen 11011db2001e1df438 (tag 1, rank 3, p)
   GATE CHECK FAIL: open run test=workload,seed=1: u_peak_sort.u_list_gate changed 8 bits at 867265.224 ns, the highest u_peak_sort.list_valid[0]
   GATE CHECK FAIL: open: u_peak_sort.u_list_gate changed at 15 closed edges
   GATE CHECK FAIL

The proof of the same copy fails in its first step. The trace starts with ``list_clear``
high, ``insert`` low and ``list_valid`` at ``01011110``, which is ``00000000`` after the
edge::

   u_peak_sort.u_list_gate      peak_sort   472 bits  FAIL after 1 s
       ... failed assertion peak_sort._witness_.check_466 at bank_hold_check.sv:32.7-32.29 step 1
   GATE PROOF FAIL

With the ``always_ff`` of ``dout`` in ``sram_256x32`` moved back to ``clk`` without its
enable, the replica spectrum's read gate clocks nothing, and the check stops before the
build::

   GATE CHECK FAIL: u_replica.u_dout_gate clocks no flop
   GATE CHECK FAIL

To see that none of the other proofs passes for want of a closed edge, we also narrowed
the other four coarse enables in one copy: ``tag_reduce`` out of ``u_step_gate``,
``inv_base_event`` out of ``u_base_gate``, ``inverse_out && !frame_first`` for
``u_hold_gate`` and ``write_allowed && word != ADDR_COMMAND`` for ``u_config_gate``. Each
of the four proofs fails at step 1 and the list proof passes.

Not covered
-----------

The simulation judges only what the 12 runs exercise, and its closed edges rely on our
model of the clock gate cell, not on the kit's netlist model. The proofs cover the coarse
gates alone. An exact gate's bank loads at every gated edge by construction, so it is
checked in simulation only. ``make ci`` and ``make signoff`` run both checks since
``0e5d731``.

Reset-domain crossings
======================

Sign-off checks the clock-domain crossings but not the reset-domain ones, so
``scripts/reset_crossings`` (``make reset-crossings``) does. It reads the RTL as the reset
rule does, with Yosys ``read_slang`` and ``proc``, the SRAM macros and ``sg13g2_slgcp_1`` as
black boxes and no opt pass. The reset domain of a flop is the set of reset pins behind its
asynchronous reset, traced through logic and through the reset synchronizer flops to
``rst_n`` and ``presetn``. The script then walks the D, enable and synchronous reset cone of
every flop back to the flops and reset pins that feed it. A source whose domain holds a pin
that the reader's domain lacks is a crossing, and a reset pin read as data is a source of
that pin's domain. The enable of each clock gate is judged in the same way against every flop
that the gate clocks. A crossing into the first stage (``meta``) of a ``sync_2ff`` is allowed
and printed as ``sync_2ff``. Every other crossing must match an entry of
``scripts/reset_crossings.tsv`` (reader pattern, source pattern, reason), and an entry that
matches nothing fails as well.

Only the functional mode is analysed. ``test_mode`` and ``scan_en`` are held at 0, so the
bypass of the reset synchronizers and the scan enables of the gates are not judged. Neither
are the pins of the SRAM macros or the inside of the kit cells, and a macro output counts as
a source without a reset domain. The cones are structural, so a path that no state can
sensitize still counts. The timing stated in the reasons of the list (for example that an
APB reset reaches ``apb_reset`` by the third ``clk`` edge after a copy) comes from reading the
RTL and is not proven by the script.

Results
-------

We ran the script with the list of the mended RTL on the RTL of da9c14c, which still had the
reset views ``u_core_reset_view`` and ``u_apb_reset_view``, and on the RTL of 0640543, which
removed them and stages the status words on the APB side. Each run takes about 3 s, and
``make ci`` and ``make signoff`` run the script after the reset rule.

=======  =========  ======  ========  ========  =================  ======
RTL      crossings  listed  unlisted  sync_2ff  unmatched entries  result
=======  =========  ======  ========  ========  =================  ======
da9c14c         77      19        51         7                  6  FAIL
0640543         32      25         0         7                  0  PASS
=======  =========  ======  ========  ========  =================  ======

At da9c14c, 45 of the unlisted crossings come from the two views, among them the enables of
``u_seq.u_copy_gate`` and ``u_seq.u_step_gate``. The other six are the status words that the
APB side then copied straight into ``result``, ``pass_tag`` and the rest. The run ends with::

   u_cdc.command_seen               flop  u_apb_reset_view.held   presetn  1     unlisted
   u_regs.busy                      flop  u_core_reset_view.held  rst_n    1     unlisted
   u_seq.state                      flop  u_apb_reset_view.held   presetn  3     unlisted
   u_seq.u_copy_gate                gate  u_apb_reset_view.held   presetn  439   unlisted
   reset crossings violation: list line 24 (u_regs.staged_result from u_seq.result) matches no crossing
   RESET CROSSINGS FAIL: 51 crossings not in the list, 6 list entries matching no crossing

At 0640543 the crossings left are the 16 configuration copies and accumulator loads of
``acq_seq`` on a command, the six staged status words of ``acq_regs`` and the two flops of
``bist_mux`` without a reset, each listed with its reason::

   RESET CROSSINGS PASS: 25 crossings listed, 7 crossings into sync_2ff first stages, 25 list entries

A list line without three tab-separated fields, a missing list and RTL that Yosys cannot
read each failed the script as well. In a copy of the script with ``test_mode`` left free,
the synchronizer bypass lets ``reset_seen`` and ``macro_bist_en`` read the pin ``rst_n``
itself, and the run on 0640543 fails on those two crossings from ``rst_n``::

   u_bist_mux.macro_bist_en         flop  rst_n                  rst_n    1     unlisted
   u_bist_mux.reset_seen            flop  rst_n                  rst_n    1     unlisted
   RESET CROSSINGS FAIL: 2 crossings not in the list
