Stage slack spread
==================

``make stage-slack`` reports the worst setup slack of each arithmetic stage on the path from
the record read to the product write at ``slow_1p08V_125C``. The requirement is a spread of
at most 1.3 ns after routing.

The first layout cut its registers by function. At the clock tree the Farrow coefficients sat
at 0.20 ns and the code multiply at 0.38 ns, while the twiddle table lookups kept up to
6.21 ns and the output conjugation 5.42 ns::

   spread 6.016 ns (farrow_coefficients 0.196 to twiddle_3_coefficient 6.212), limit 1.30 ns

We then cut by delay. Each twiddle multiplier spreads its table lookup, carry-save reduction
and final add over its three registers, the output conjugation moved into the last
butterfly, the input conjugation onto the product read path, and the code multiply got a
third stage (latency 293 to 294 cycles, within 296). In the resampler each Horner step became
a partial-product stage and an add stage, and the rotator sums its products in carry-save
form, using three of the five cycles the first word used to wait.

.. list-table::
   :header-rows: 1

   * - layout
     - stage
     - spread (ns)
     - narrowest
     - widest
   * - ``base`` (cut by function)
     - clock tree
     - 6.02
     - farrow_coefficients 0.20
     - twiddle_3_coefficient 6.21
   * - ``freeze`` (cut by delay)
     - clock tree
     - 2.27
     - farrow_y_add 1.25
     - rotator_lower 3.52
   * - ``r2`` (cut by delay)
     - routed, sign-off's slow SPEF
     - 5.22
     - butterfly_2 -1.78
     - rotator_lower 3.44

   * - ``clean4`` (second cut by delay, west corridor)
     - routed, flow SPEF
     - 2.49
     - butterfly_2 0.95
     - rotator_round 3.43
   * - ``clean5`` (third cut, stage target of 2.5 ns)
     - routed, flow SPEF
     - 1.04
     - farrow_v2_add 2.68
     - butterfly_6 3.72

After routing, butterflies 1 and 2 lose 1.4 and 3.7 ns, since their nets between the logic
north of ``u_fftd128`` and the delay channel run round the west column's east end. Without
those two the routed stages span 1.27 to 3.44 ns. The cut by delay was the first attempt; the
next is the floorplan of the delay channel, then ``farrow_y_add``, ``twiddle_3_reduce`` and
``rotator_lower``.

Third cut and stage target
--------------------------

On the tree of 244de31 the spread was 1.605 ns, and after routing (``clean4``) 2.486 ns, with
butterfly_1 and butterfly_2 lowest. Their paths are two carry chains in series (the
difference, then the rounding increment of the halving stages) and, after routing, an
``o21ai_1`` driving 71 fF into the delay channel with 1.08 ns of slew. Repair never touched
them, since they had positive slack.

Commit 181a76e folds the rounding into the difference (one carry chain), takes one bit from
each of the rotator's and twiddle 3's last cycles, and moves the Farrow v2 rows' last
carry-save level into the add cycle. At the tree that raised butterfly_2 by 1.07 ns,
farrow_v2_rows by 1.26 and twiddle_3_add by 0.57, but stages we had not touched moved by up to
0.5 ns between layouts, and the spread read 1.749 ns. Commit 5a9bbae then gives the
arithmetic stage registers a setup target of 2.5 ns in the flow's repair (``doc/spec.rst``,
Timing closure), which took the spread at the tree to 1.392 ns with a target of 2.4 ns, and
to 1.037 ns after routing in ``clean5``. That passes the limit of 1.3 ns.

Sign-off's slow extraction
--------------------------

From ``clean4`` on, ``make stage-slack`` read the flow's ``6_final.spef``, the nominal OpenRCX
extraction (``*C_UNIT 1 PF``), while sign-off times the slow corner with the wire capacitance
scaled by 1.12. Since ``0dff230`` the check reads sign-off's ``parasitics/slow_1p08V_125C.spef``
(``*C_UNIT 1.12 PF``), and the script fails on a SPEF whose scale is not the corner's.

The released layout was rebuilt for the measurement: ``make final THREADS=4`` in a clean
checkout of ``b56e86d`` (release 1.1.1), then ``signoff run --only slack``, which read setup
+0.50418 ns and hold +0.019311 ns, the figures of ``rel11e``. On that run's slow SPEF::

   spread 1.212 ns (butterfly_2 2.264 to butterfly_6 3.476), limit 1.30 ns
   PASS stage slack

against 1.161 ns on the nominal extraction, so release 1.1.1 meets the spread on sign-off's
basis as well. Layout ``b`` of the mended RTL (``8efa164``, stage target 2.8 ns) read::

   spread 1.154 ns (butterfly_5 2.500 to rotator_lower 3.654), limit 1.30 ns

against 1.339 ns of ``rel12b`` on the nominal extraction with the 2.5 ns target.
