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

After routing, butterflies 1 and 2 lose 1.4 and 3.7 ns, since their nets between the logic
north of ``u_fftd128`` and the delay channel run round the west column's east end. Without
those two the routed stages span 1.27 to 3.44 ns. The cut by delay was the first attempt; the
next is the floorplan of the delay channel, then ``farrow_y_add``, ``twiddle_3_reduce`` and
``rotator_lower``.
