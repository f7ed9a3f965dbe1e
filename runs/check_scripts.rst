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
