=====================================
e5_acq acquisition engine
=====================================

``e5_acq`` searches a captured Galileo E5 baseband record for the AltBOC code of one
satellite. The record holds 64 blocks of 128 samples. Each block is resampled for carrier
and code Doppler, transformed by a 256-point FFT, multiplied by the stored conjugate
spectrum of a 256-sample replica, and transformed back, which gives the correlation of
the block against the replica at 129 lags. A search pass reports the eight strongest code
phases over all blocks. A zoom pass keeps the value of eight chosen code phases in every
block, removes the secondary-code signs and the Doppler-rate chirp, and resolves fine
Doppler with a 64-point FFT across the blocks. The best eight results leave on the
candidate port for the tracking channels.

The block is one flat hard macro in IHP SG13G2 with eight SRAM macros. The core runs at
115 MHz, the APB slave at 50 MHz. Ports, registers and every ordering rule that a user or a
testbench can observe are in ``interface.rst``. This document gives the operation, the
arithmetic that the reference model (``model/``) implements bit for bit, the schedules, and
the internal unit boundaries.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.696 ns (115 MHz), 40 ns in scan shift
     - everything but the APB slave
   * - ``pclk``
     - 20 ns (50 MHz), 40 ns in scan shift
     - ``acq_regs`` and the APB side of ``acq_cdc``

The two clocks are asynchronous. ``rst_n`` resets the ``clk`` domain and ``presetn`` the
``pclk`` domain. Both are asserted asynchronously and released through a ``reset_sync`` of
two flip-flops in their own domain. ``test_mode`` bypasses the reset synchronizers so that
scan controls every reset.

Each domain sees the other's reset only through an alive flag of the other side, which that
side's reset clears and which is passed by a ``sync_2ff``. No control flop reads the other
reset pin, or a register that it clears, except through such a synchronizer, because a reset
asserted between two clock edges would otherwise reach the flops that read it at different
edges. Two kinds of data words do cross without one. The core copies the configuration on a
command, and an APB reset during the copy reaches the core's SETTLE state in time to drop
the command. The APB side stages the core's status words on a completion, and a core reset
during the copy shows ``core_reset`` before ``busy`` falls, so the command is dropped with
result 6 and the staged words are never shown. Where the synchronizer's first stage resolves
late, the reset arrives at the last edge of each window (the third after the copy), and at
that edge the reset takes priority, over the start of the command and over the fall of
``busy``. ``make reset-crossings`` checks the RTL against that list. A toggle passes its
``sync_2ff`` and then two more delay stages before its edge detector, so a toggle change
made by a reset always arrives while that reset is seen. While the other side is in reset,
and for five cycles after its own reset, each edge detector follows its toggle without
reporting an edge. A reset of one side is therefore seen by the other two or three of its
own clock edges after it falls. The effect of each reset alone is given in
``interface.rst``. Each reset must be held low for at least 160 ns (8 ``pclk`` cycles, 18.4
``clk`` cycles), which covers the two-stage synchronizers and edge detectors of both
directions.

Every flop of the logic has an asynchronous reset: ``core_rst_n`` in the ``clk`` domain and
``apb_rst_n`` in the ``pclk`` domain, and the reset pin itself in the reset synchronizers. A
register therefore holds its reset value from the instant its reset falls, whether its clock
runs or is gated off, as the unit clocks are in reset. Two flops of ``bist_mux`` are the
exception: the macros' BIST enable and the flop that sees the core reset for it have no
asynchronous reset, so that the enable falls on the second ``clk`` edge in reset and the
datasheet's idle cycle holds around the change (``interface.rst``, Resets). Both read the
core reset as data, so a reset that falls inside their setup and hold window moves that edge
to the first or the third, which only the macros' ``BIST_EN`` pins see while every memory
enable is low. The SRAM macros keep their contents and their output latches through a reset.

Sample format and rounding
==========================

Samples on the sample and replica ports are 4-bit two's complement I and Q values. All
arithmetic is two's complement. Two operators are used for every rescale:

``rne(x, s)``
   ``x / 2**s`` rounded to the nearest integer, ties to the even integer. ``rne(x, 0) = x``.
``sat(x, w)``
   ``x`` clipped to ``[-2**(w-1), 2**(w-1) - 1]``.

``rs(x, s, w) = sat(rne(x, s), w)`` is a rescale to ``w`` bits. Negation and conjugation of
a 12-bit value saturate (``-(-2048) = 2047``).

The sine and cosine table has 1024 points per turn. For a 32-bit phase ``phi``, the index is
``t = phi[31:22]`` and::

   cos_q(t) = round_half_even(511 * cos(2*pi*t/1024))
   sin_q(t) = round_half_even(511 * sin(2*pi*t/1024))

both 10-bit signed. The resampler and the zoom reader use copies of the same table.

The transform twiddle table holds ``W(m) = exp(-2j*pi*m/256)`` for ``m = 0..255``::

   wr(m) = round_half_even(511 * cos(2*pi*m/256))
   wi(m) = round_half_even(-511 * sin(2*pi*m/256))

Ties in both tables are resolved by exact rational arithmetic in the model. The model
generates both tables and ``rtl/`` holds them as generated files.

Capture
=======

A capture command clears the record-valid flag and takes 64 blocks of 128 samples. Strobes
(``sample_valid`` high) are counted from the first strobe after the command is accepted,
starting at 0. Block ``b`` takes the 128 strobes numbered ``b*I`` to ``b*I + 127``, where ``I`` is
``BLOCK_INTERVAL`` (128 to 131,071). ``I = 128`` gives a contiguous record. ``I = 61,380``
(one primary code period) puts the code at the same phase in every block.

Eight samples form one 64-bit record word. Sample ``j`` of a word (``j = 0..7``) sits in bits
``[8j+3:8j]`` (I) and ``[8j+7:8j+4]`` (Q). Word ``w`` of block ``b`` (``w = 0..15``) holds samples
``8w`` to ``8w+7`` and has the record index ``g = 16b + w``. Words 0 to 511 are in ``u_rec0`` at
address ``g``, words 512 to 1023 in ``u_rec1`` at address ``g - 512``. When the last word is
written the record-valid flag is set and the command completes.

The time tag of block ``b`` is its first strobe number ``b*I``. The engine uses it modulo the
code period ``P`` (``CODE_PERIOD``)::

   tagmod(0) = 0
   tagmod(b+1) = tagmod(b) + I, minus P if the sum is P or more

Software keeps ``I <= P``.

Replica load
============

A replica command clears the replica-valid flag and takes exactly 256 samples over the
valid/ready replica port. They are staged in ``u_product`` (sample ``j`` at address ``j``,
I in bits ``[3:0]``, Q in ``[7:4]``, other bits zero). The staged samples then pass once
through the transform as a forward frame with the input ``x(j) = 128 * s(j)`` (I and Q alike,
12-bit). Output position ``p`` of that frame (bin ``bitrev8(p)``) is conjugated and written to
``u_replica`` at address ``p``, each 12-bit part sign-extended into a 16-bit field (I in
``[15:0]``, Q in ``[31:16]``). The replica-valid flag is then set and the command completes.
The replica frame starts on a 512-cycle boundary of its own, so its last write precedes
the first read of any later pass.

Passes
======

A pass (search or zoom) runs the 64 blocks through the same chain with the configuration
copied when the command was accepted. It is refused unless both the record-valid and the
replica-valid flags are set.

A command is accepted at most 10 ``clk`` cycles after the ``pclk`` edge that ends the APB
access phase that wrote it, provided the core is idle. After an abort the core first waits
until every frame in flight has left the pipeline (1,024 cycles), so a new capture, replica
load or pass never meets the products, list offers or memory writes of an aborted one.

Per-block parameters
--------------------

The sequencer forms each block's parameters by accumulation, all modulo ``2**32`` unless
stated::

   phase(0) = CARRIER_PHASE     phase(b+1) = phase(b) + bstep(b)
   bstep(0) = CARRIER_BSTEP     bstep(b+1) = bstep(b) + CARRIER_BACCEL
   freq(0)  = CARRIER_FREQ      freq(b+1)  = freq(b) + CARRIER_FSTEP
   drift(0) = CODE_START        drift(b+1) = drift(b) + CODE_STEP        (signed Q16.16)
   chirp(0) = 0                 chirp(b+1) = chirp(b) + cstep(b)
   cstep(0) = DECHIRP_STEP      cstep(b+1) = cstep(b) + DECHIRP_ACCEL

Software derives these words from the carrier frequency, Doppler rate and block interval, keeps
``-P <= d(b) < P`` over the pass and every ``ZOOM_PHASE`` below ``P``,
so that ``phase(b)`` is the carrier phase at the block's time tag. The integer part
``d(b) = drift(b) >> 16`` (arithmetic) is the code drift in whole samples, and
``mu0(b) = drift(b) & 0xFFFF`` the Farrow start fraction.

The code-phase base of block ``b`` is computed in this order from ``x = d(b) - tagmod(b)``::

   if x < 0:  x = x + P
   if x < 0:  x = x + P
   if x >= P: x = x - P
   base(b) = x

The code phase of lag ``L`` in block ``b`` is ``K = L + base(b)``, minus ``P`` if that is ``P``
or more.

Resampler
---------

Output sample ``n = 0..127`` of block ``b`` is taken at the block-local position (unsigned,
16 fraction bits)::

   pos(n) = mu0(b) + n * (65536 + CODE_RATE)

``CODE_RATE`` is a 10-bit signed code Doppler in units of ``2**-16`` (at most 0.78%). With
``k = pos >> 16`` and ``mu = pos[15:6]`` (10 bits, truncated), the cubic Lagrange
interpolator uses the taps ``t(-1..2) = s(k-1), s(k), s(k+1), s(k+2)`` of the block's own
samples, where a tap outside samples 0 to 127 is zero. It runs separately on I and Q::

   c3 = (t2 - tm1) + 3*(t0 - t1)
   c2 = 3*(t1 + tm1) - 6*t0
   c1 = 6*t1 - t2 - 3*t0 - 2*tm1
   v3 = 64*c3
   v2 = 64*c2 + rne(mu*v3, 10)
   v1 = 64*c1 + rne(mu*v2, 10)
   y  = sat(384*t0 + rne(mu*v1, 10), 14)

``y`` is six times the interpolated sample with six fraction bits. The carrier is removed
with the phase ``phi(n) = phase(b) + n * freq(b)``::

   zr = yr*cos_q(t) + yi*sin_q(t)
   zi = yi*cos_q(t) - yr*sin_q(t)
   x(n) = rs(zr, 10, 12) + j*rs(zi, 10, 12)

Samples 128 to 255 of the forward frame are zero.

Transform
---------

``fft_pipe`` is a radix-2^2 single-path delay-feedback pipeline of eight butterfly stages with
feedback delays of 128, 64, 32, 16, 8, 4, 2 and 1 samples and three twiddle multipliers, one
after each stage pair except the last. Data are 12-bit I and Q. A 256-point frame enters
stage 1. A 64-point frame enters stage 3 and uses stages 3 to 8.

The pipeline computes exactly the following in-place procedure on an array ``x`` of
``N = 256`` or ``64`` values. Output position ``p`` holds bin ``bitrev(p)``, with
``log2(N)`` bits::

   for M in N, N/4, ..., 4:                       # one stage pair per block size
       for base in 0, M, 2M, ... < N:
           h = M/2 ; q = M/4
           for n in 0 .. h-1:                     # first stage of the pair
               a, b = x[base+n], x[base+n+h]
               x[base+n]   = sat(a + b, 12)
               x[base+n+h] = sat(a - b, 12)
           for n in 3q .. M-1:                    # trivial twiddle -j
               x[base+n] = (x[base+n].im) + j*sat(-x[base+n].re, 12)
           for n in (0 .. q-1) and (h .. h+q-1):  # second stage, scaled by 1/2
               a, b = x[base+n], x[base+n+q]
               x[base+n]   = rs(a + b, 1, 12)
               x[base+n+q] = rs(a - b, 1, 12)
           if M > 4:                              # twiddle multiplier
               for r in 0 .. M-1:
                   k1 = (r // q) >> 1 ; k2 = (r // q) & 1 ; n3 = r % q
                   m = (n3 * (k1 + 2*k2)) * (256 // M)
                   if m != 0:
                       x[base+r] = rs(x.re*wr(m) - x.im*wi(m), 9, 12)
                                 + j*rs(x.re*wi(m) + x.im*wr(m), 9, 12)

The second stage of each pair halves, so a 256-point frame is scaled by 1/16 and a 64-point
frame by 1/8. A twiddle of index 0 is passed unchanged.

An inverse frame is computed as ``conj(T(conj(x)))``, where ``T`` is the procedure above and
both conjugations saturate. It is the inverse DFT times ``N``, scaled as above. The input
conjugation is made on the product buffer's read path in ``code_mult``, and the output
conjugation inside the last butterfly stage, so neither costs a stage of its own.

Code multiply
-------------

Forward output position ``p`` of block ``b`` (value ``X``) is multiplied by the stored conjugate
replica ``R = u_replica[p]``::

   prod = rs(X.re*R.re - X.im*R.im, 11, 12) + j*rs(X.re*R.im + X.im*R.re, 11, 12)

Each product is written to ``u_product`` in the same field layout as the replica. Block ``b``
of a pass is even or odd by ``b mod 2``. An even block writes position ``p`` at address
``bitrev8(p)`` and its inverse frame reads address ``n`` as input ``n``. An odd block writes
position ``p`` at address ``p`` and its inverse frame reads address ``bitrev8(n)`` as input
``n``. Either way input ``n`` of the inverse frame is bin ``n`` of the product. The order
alternates so that block ``b+1`` writes its ``t``-th product to the address that block ``b``
read ``t``-th, about 26 cycles after that read.

Correlation and lags
--------------------

Inverse output position ``p`` of block ``b`` is the circular correlation at index
``k = bitrev8(p)``. Its lag is ``L = (256 - k) mod 256``, and the value equals
``sum(x(m) * conj(r(m + L)))`` over the block's 128 samples (scaled), where ``r`` is the
replica. Lags 0 to 128 are valid, since the 128-sample block then lies inside the 256-sample
replica. A block equal to the replica advanced by 40 samples (``x(m) = r(m + 40)``) peaks
at ``L = 40``.

Search pass
-----------

Every valid lag of every block is offered to the peak sort, in the transform's output order,
with the power ``pw = min(re**2 + im**2, 2**23 - 1)``, the key ``K`` (its code phase), the lag ``L`` and the block
``b``.

Zoom pass
---------

The registers ``ZOOM_PHASE0..7`` give eight code phases ``Kc``. In block ``b`` the lag of
candidate ``c`` is ``Lc = Kc - base(b)``, plus ``P`` if that is negative. If ``Lc <= 128`` the
inverse output at that lag is stored, otherwise zero is stored. Each value goes to the
active zoom bank at address ``{c, b}`` (``c`` in bits [8:6]), 12-bit parts sign-extended into
16-bit fields. Equal lags of several candidates each get their own copy. After the last
block the banks swap, and the eight 64-point zoom transforms read the written bank in the
order ``c = 0..7``, ``b = 0..63``. Which bank the first zoom pass after a reset writes, and
whether a zoom pass aborted before its last block swaps the banks, is left free, since only
the memory test can see either. Each value ``v`` becomes::

   u = -v if SIGN bit b is 1, else v              (secondary-code sign, saturating)
   t = chirp(b)[31:22]
   zr = u.re*cos_q(t) + u.im*sin_q(t)
   zi = u.im*cos_q(t) - u.re*sin_q(t)
   input b = rs(zr, 9, 12) + j*rs(zi, 9, 12)

and the 64 inputs of candidate ``c`` form one forward 64-point frame. Output position ``p``
is Doppler bin ``bitrev6(p)`` and is offered to the peak sort, in output order, with its power
(saturated to 23 bits as above), the key ``c``, the bin and the candidate. A zoom pass offers
only these 512 values, no inverse outputs.

Peak sort
---------

The list holds at most eight entries, sorted by power, strongest first. It is emptied when
a pass starts. Each offered value is handled in output order:

1. A power below ``THRESHOLD`` is ignored.
2. If an entry has the same key, a larger power removes that entry and the value is
   inserted in order. A power that is not larger is ignored.
3. Otherwise, with fewer than eight entries, the value is inserted in order.
4. Otherwise, if the power exceeds the last entry's, the last entry is dropped and the value
   inserted in order.

Inserted in order means after every entry of equal or larger power. So one code phase (in
a search) or one candidate (in a zoom) holds at most one place, and a strong phase that
repeats in every block cannot crowd out the others.

At the end of a pass the list is copied into the eight-entry candidate queue if the queue is
empty. Otherwise the sequencer waits, shows it in ``STATUS.waiting``, and copies the list once
the queue has drained. The pass completes when the list is copied, so an abort applies only
before the copy: the sequencer allows the copy only in a cycle in which it sees no abort,
and once the copy is made it takes no abort for that pass. The word layout is in
``interface.rst``.

Schedules and latency
=====================

Pass schedule
-------------

A pass starts at cycle ``S``. Block period ``b`` begins at ``Pb = S + 512*b`` for ``b = 0..64``.
Within it, the transform input (stage 1) carries:

.. list-table::
   :header-rows: 1

   * - cycles
     - frame
   * - ``Pb + 0 .. Pb + 255``
     - forward frame of block ``b`` (``b <= 63``), inputs 128 to 255 zero
   * - ``Pb + 256 .. Pb + 511``
     - inverse frame of block ``b - 1`` (``b >= 1``), read from ``u_product``

So the block interval in a pass is 512 cycles. Every frame carries a start marker through
the pipeline and each stage's control counter restarts on it, so a frame may start in any
cycle in which it does not overlap the previous one in any stage.

.. list-table:: Fixed event times of block ``b``
   :header-rows: 1

   * - event
     - cycle
   * - record read of word 0 presented to ``u_rec0`` or ``u_rec1``
     - ``Pb - 16``
   * - sample 0 presented at the transform input
     - ``Pb``
   * - forward output position 0 leaves the transform
     - ``Pb + 273``
   * - product of position 0 presented to ``u_product`` port A
     - ``Pb + 278``
   * - inverse input ``n`` presented at the transform input
     - ``Pb+1 + 256 + n``
   * - inverse output position 0 leaves the transform
     - ``Pb+2 + 17``

The latency from the record read of a block's first word to the product-buffer write of its
first product is therefore fixed at 294 cycles, within the limit of 296. It does not depend
on the block, the code Doppler or the data. The sequencer measures it for every block from
the two events themselves and reports the smallest and largest value of the last pass in
``LATENCY``, and the largest interval between the first product writes of consecutive
blocks in ``BLOCK_CYCLES``.

.. list-table:: Register budget from record read to product write
   :header-rows: 1

   * - section
     - cycles
   * - record read, macro, read register, capture register
     - 3
   * - wait for the block's first output slot
     - 2
   * - tap select
     - 1
   * - three Horner steps of two stages each (partial products, then add and round)
     - 6
   * - rotator (carry-save products, lower add, upper add with rounding and saturation)
     - 3
   * - output register
     - 1
   * - transform feedback delays
     - 255
   * - transform registers (eight butterflies, three twiddle multipliers)
     - 18
   * - replica read, code multiply (three stages), rescale
     - 5
   * - total
     - 294 of 296

After the inverse output of block 63 (ending at ``P65 + 272``) the zoom bank swaps at
``P65 + 300``. The zoom frames enter stage 3 at ``Z + 64*c``, ``c = 0..7``, with
``Z = P65 + 320``. They join the pipeline at the register after stage 2 and pass the first
twiddle multiplier with twiddle 0, so output position 0 of zoom frame ``c`` leaves 78 cycles
after its input 0. A zoom frame needs 451 cycles after the start of the last 256-point frame
and 64 after the previous zoom frame.

Peak sort and zoom-store timing
-------------------------------

The sequencer's ``inv_base`` output changes to ``base(b-1)`` at cycle ``Pb + 300`` and stays
until ``Pb+1 + 300``, so it covers the inverse output of block ``b - 1``. The zoom store and
the peak sort take the base and the block number of each inverse frame from there.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_rec0``, ``u_rec1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - record, written by capture, read 16 words per block in a pass
   * - ``u_fftd128``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - stage 1 feedback delay, two 24-bit samples a word, 62 words used
   * - ``u_fftd64``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - stage 2 feedback delay, 30 words used
   * - ``u_replica``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - conjugate replica spectrum in output position order
   * - ``u_product``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - products (port A writes, port B reads), and the staged replica samples
   * - ``u_zoom0``, ``u_zoom1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - zoom banks, address ``{c, b}``

Each macro sits in a wrapper that ties ``A_DLY`` (and ``B_DLY``) to 1, clocks the BIST clock
pin from ``clk``, and registers read data at the macro's pin edge. A read presented in cycle
``t`` gives its data at the wrapper output in cycle ``t + 2``.
The read register loads only at the edge that ends cycle ``t + 1`` after a read presented in
cycle ``t``, on the functional port or the BIST port, whichever ``bist_en`` of the wrapper
selects in cycle ``t``; a two-port wrapper has one such register for each port. At every other
edge it holds, and the core reset clears it to 0 at once. A wrapper output therefore changes
only to a read's data or to 0 in reset, and neither a write, a change of ``bist_en`` nor the
end of a reset moves it.

The delay macros are read and written alternately, one access per cycle, since each word
carries two samples. Their rings are four samples shorter than the delay, which the pack,
read and unpack registers make up. The two-port product buffer is needed because writes of block ``b``
and reads of block ``b - 1`` overlap for about 230 cycles of every period.

Unit boundaries
===============

Every unit is in the ``clk`` domain except ``acq_regs``. Memory ports of the units are plain
wrapper-style ports (``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``, ``dout``) that the top
connects through ``bist_mux``. ``bist_mux`` adds no register on a functional path.

.. list-table::
   :header-rows: 1

   * - unit
     - takes
     - gives
   * - ``acq_seq``
     - command and configuration from ``acq_cdc``, unit done strobes, latency events, ``bist_active``
     - capture start, replica start, per-block parameters and start strobes, frame kinds at the transform input, ``inv_base``, zoom start, list copy, status
   * - ``sample_capture``
     - sample port, start, interval
     - record writes, done
   * - ``resampler``
     - block start in cycle ``Pb - 17`` with the block's parameters
     - record reads (word 0 in ``Pb - 16``), samples at the transform input in ``Pb .. Pb+127``
   * - ``replica_in``
     - replica port, start
     - staging writes into ``u_product`` port A, done
   * - ``fft_pipe``
     - forward samples, inverse or replica samples, zoom samples at stage 3, frame kind and number
     - output value with kind, frame number and position
   * - ``code_mult``
     - forward and replica outputs, inverse-frame read start
     - ``u_replica`` reads and writes, ``u_product`` writes and reads, inverse and replica input samples
   * - ``zoom_store``
     - inverse outputs, ``inv_base``, ``ZOOM_PHASE``
     - zoom bank writes
   * - ``zoom_read``
     - start, signs, ``chirp(b)`` by accumulation
     - zoom bank reads, samples into stage 3
   * - ``peak_sort``
     - inverse and zoom outputs, ``inv_base``, threshold, list copy, ``cand_ready``
     - candidate port
   * - ``bist_mux``
     - BIST port, functional memory ports
     - wrapper ports, ``bist_active``, ``bist_rdata``

Floorplan and clocking
======================

Size
----

The requirements estimate about 32,000 placed standard cells. We plan the block at its
measured size instead. The sign-off of the release layout ``clean9`` (RTL of 181a76e) counts
62,409 logic cells at 256 points, buffers and ties aside, and 77,361 placed cells, counting
the clock tree, buffers and hold cells. Layout ``base``, before the register cuts, counted
61,334 logic cells (``runs/cell_count.rst``). The sign-off size check plans 64,000 logic
cells.

The transform length does not move the count enough to reach the estimate. The logic is
spread over the whole chain, and ``fft_pipe`` held about 14,100 of the cells in the generic
synthesis of each unit. A 128-point transform would remove one butterfly pair and one
twiddle multiplier, roughly 3,000 to 4,000 cells, which leaves more than 58,000, and a longer
one only adds. Neither length was synthesized, and no length from 128 to 512 comes near
32,000. The transform stays at 256 points, and no logic is added or removed to reach a
figure.

Outline
-------

The outline was sized from the first full synthesis with every flop counted as a scan flop
(``make outline``, run ``first_layout``): 60,768 cells of 1,028,478 um2 beside 706,378 um2 of
SRAM. At the starting utilization of 52% the core needs 3,336,262 um2, which at 1.6:1 gives
382 rows of 3.78 um by 4,813 sites of 0.48 um.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 2310.24
     - 1443.96
     - 3.336
   * - die (10 um on each side for pins)
     - 2330.40
     - 1466.64
     - 3.418

Macros and channels
-------------------

Every SRAM has its pins on one long edge (the bottom edge in R0), so each pair faces its pins
across a channel of 150 um that holds the logic using them. Halos are 10 um on a pin edge and
40 um on the other edges.

An SRAM blocks Metal1 to Metal4 over its whole area (Metal4 keeps gaps of 0.25 um between its
supply straps, too narrow for a wire). The west macros are 784 um long, so a net between a
west channel and the logic beyond its macro must pass one end of the macro. The west column
therefore stands 40 um off the core's west edge. The corridor beside it carries such nets
round the west end, while the channel mouth takes them round the east end. A net then runs
at most about 820 um further than the straight line instead of about 1,600 um (a net at the
west end of a channel), and typically about 280 um instead of 550 um. The corridor has about
99 vertical tracks after the router's reserves, fewer than the roughly 130 nets that are
shorter round the west end, so the router sends the rest round the east end. The
macros' halos cover the corridor beside them, and their east halos move 40 um
into the core, which costs about 25,000 um2 of rows (0.75% of the core). The east macros are
417 and 703 um long and stay on the core's east edge.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - orientation
     - channel logic
   * - ``u_rec0`` over ``u_rec1``
     - north-west corner
     - R0 at the north edge, MX below
     - capture, record reader
   * - ``u_fftd128`` over ``u_fftd64``
     - south-west corner
     - R0 above, MX at the south edge
     - transform stages 1 and 2
   * - ``u_product`` over ``u_replica``
     - north-east corner
     - R0 at the north edge, MX below
     - code multiply
   * - ``u_zoom0`` over ``u_zoom1``
     - south-east corner
     - R0 above, MX at the south edge
     - zoom store and reader

The resampler sits between the west groups, stages 3 to 8 across the center, and the peak
sort on the east edge between the east groups. Sample and replica pins are on the west edge
between the west groups, candidate pins on the east edge between the east groups, and the
APB, BIST, scan, clock and reset pins on the south edge between the columns. The zoom
channel is the fullest, with 46,519 um2 of its units' cells against 53,688 um2 of rows.
During global placement the two west channels carry a partial blockage of 25%, which keeps
the logic of the other units out of them.

Power
-----

Signals route on Metal2 to Metal5 and TopMetal2 is left to the chip. The Metal1 rails of the
core are joined to vertical TopMetal1 straps, which are the block's supply pins. Each SRAM
has a macro grid of its own, with Metal5 straps placed from the instance's origin and
orientation so that one crosses every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pin shape (the
``VDDARRAY!`` band of the 64x64 macros is 19 um tall). The plan's horizontal Metal5 straps
over the cells are left out, because pdngen could then not drop a via stack from TopMetal1
to the rails under them (PDN-0179). They run parallel to the rails, so they could reach them
only through the same stacks and would add no path of their own. The measured static drop is
0.17% on VDD (``scripts/ir_drop.tcl``, run ``base``). The static drop must stay within 3% of
the supply on each rail.

Clocks and scan
---------------

The ``clk`` tree is built from the south edge with clusters of at most eight sinks, the kit's
fanout limit, of ``buf_8`` above ``buf_4`` leaf drivers and without dummy loads. Clock gates
per unit (capture, replica intake, resampler, zoom, transform and code multiply, configuration
copies) sit ahead of their registers, and bank gates below them stop register banks at the
edges where the bank would not change (see the table below). The SRAM macros stay on
the ungated clock. Their clock pins are moved onto tree nets that arrive about 0.6 ns before
the registers that drive their inputs, which covers the macros' input hold of about 1 ns at
the slow corner and lengthens their read window by the same amount. Each macro has one
clock buffer in front of its clock pins, fed from that early tap, because the early taps sit
high in the tree and far from the macro.

A macro blocks Metal1 to Metal4, and Metal5 runs east-west, so no clock wire crosses a macro
north to south. A tree net whose driver and load lie on either side of a macro is routed
round the macro's end, and the tree builder does not see it. The registers of each channel
therefore have their own sub-tree. Before the tree is built, each clock's registers in a
channel move behind a root buffer near the channel's open end (east for the west column,
west for the east column). After the tree is built, each root is moved to a tap whose arrival,
plus the sub-tree's own delay, gives the channel's registers the block's mean arrival. Any
tree net that still has a load beyond a macro gets a buffer at the channel mouth for that
load. ``make clock-channels`` counts the tree nets across a macro, which should be none, and
gives the worst clock pin slew of each channel.

The port budgets count from the mean register clock arrival, and the registers on port paths
(the sample and replica intake, the candidate words, the BIST edge registers and the reset
synchronizers) must be clocked within 0.5 ns of that mean at every corner. Before the tree is
built, the port registers of each clock net outside the channels move behind a root of their
own for each 400 um square of the core, and these roots are tapped like the channel roots.
A clock gate sits at a leaf of its parent tree and adds a second insertion delay, so no net
behind it may arrive early enough for its roots. After the tree is built, each gate whose
registers' mean arrival lies more than 0.1 ns from the block's is therefore moved along its
parent tree to a tap that brings that mean to the block's; where port roots hang below a gate,
their registers set the target. The roots are tapped after the gates, and the SRAM clock
buffers after the gates as well, from the mean that the gates leave.

SRAM pins allow 0.595 ns of input slew and 64 fF of output load. An SRAM input whose driver
is more than 200 um away, and an output whose load is more than 120 um away, gets a buffer in
front of the pin at placement, so that the long wire runs between standard cells. Read data
is still registered after that buffer, in the same cycle.

Every flop of the logic is a scan flop. The ``clk`` domain has seven chains (``scan_in[6:0]`` to
``scan_out[6:0]``) and the ``pclk`` domain one (``scan_in[7]`` to ``scan_out[7]``). They are
stitched by placement and never end on a synchronizer's first stage. ``test_mode`` bypasses
the reset synchronizers, and every clock gate's test enable is ``scan_en``.

A bank gate is exact when its enable is the bank's whole load condition, so the bank loads at
every gated edge. It is coarse when the bank still chooses inside, and a coarse bank must
never change at an edge where its gate is closed. The BIST edge registers, the two BIST flops
without reset and every ``clk`` register on a port path stay on the free-running clock. Every
bank gate is held open while its reset is asserted, so that the registers behind it see clock
edges in reset like every other register.

.. list-table:: Register bank clock gates
   :header-rows: 1

   * - gate
     - bank
     - enable
     - kind
   * - ``u_peak_sort.u_list_gate``
     - sorted list (entries, valid flags)
     - ``insert`` or ``list_clear``
     - coarse
   * - ``u_peak_sort.u_queue_gate``
     - candidate queue entries
     - ``copy``
     - exact
   * - ``u_bist_mux.g_group[g].u_group_gate``
     - BIST request registers of group ``g``
     - request for group ``g`` at the south edge, or core reset
     - exact
   * - ``u_bist_mux.g_group[g].u_return_gate``
     - BIST return register of group ``g``
     - read of group ``g`` at the wrapper output, or core reset
     - exact
   * - ``u_seq.u_step_gate``
     - per-block accumulators
     - command, advance or tag reduction
     - coarse
   * - ``u_seq.u_block_gate``
     - block parameters
     - block start event
     - exact
   * - ``u_seq.u_base_gate``
     - code phase base registers
     - base event, its three steps, inverse base event
     - coarse
   * - ``u_capture.u_partial_gate``
     - partial record word
     - stored strobe
     - exact
   * - ``u_capture.u_word_gate``
     - record word and address
     - eighth stored strobe
     - exact
   * - ``u_zoom_store.u_hold_gate``
     - candidate holding registers
     - inverse transform output
     - coarse
   * - ``u_MEM.u_dout_gate`` (and ``u_a_dout_gate``, ``u_b_dout_gate`` of ``u_product``)
     - SRAM read data register
     - read issued in the previous cycle
     - exact

Power budget
------------

The block must draw at most 45.0 mW at the typical corner (1.20 V, 25 C) in mode ``func`` over
the testbench's whole workload run, which is at least 1,160,000 ns long (1,165,903 ns). The
power is computed from the routed netlist with its extracted parasitics and the activity of
that run. ``doc/power.rst`` gives the breakdown and how the clock tree and the bank gates meet
the budget.

Spare cells and metal fixes
---------------------------

A late logic fix must be possible in the metal layers alone, so the base holds spare gates
and the ``ID`` register shows which metal set is on the die. The four ``metal_revision``
bits of ``ID`` each come from a tie cell instantiated in ``acq_regs`` with a net of its own
(``u_regs.u_metal_revision_0`` to ``_3``, all tie-low in the base). They are kept
dont_touch from the floorplan on, because tie fanout repair would otherwise replace them by
new cells at their loads. A metal fix sets a bit by moving that net's loads to a spare
tie-high cell.

Spare clusters are placed right after global placement, so that they see where the logic
is, and after scan stitching, so that no spare flop joins a chain. Each cluster holds these
cells, with every input on one of three tie-low cells of its own and every output open:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs tied by
   * - ``spare_K_nand2``, ``spare_K_nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - ``spare_K_tie``
   * - ``spare_K_inv``, ``spare_K_buf``
     - ``sg13g2_inv_1``, ``sg13g2_buf_4``
     - ``spare_K_tie``
   * - ``spare_K_and_or``, ``spare_K_mux2``
     - ``sg13g2_a21o_1``, ``sg13g2_mux2_1``
     - ``spare_K_tie_gate``
   * - ``spare_K_flop``
     - ``sg13g2_sdfrbpq_1`` (asynchronous reset, scan)
     - ``spare_K_tie_flop``
   * - ``spare_K_tiehi``, ``spare_K_tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - (no input)

The three input ties keep each tie net within the fanout limit of 8. A cluster is twelve
cells of 165.1 um2. Every spare but the flop is dont_touch, so repair neither resizes nor
removes it. The flop stays free because the clock tree builder stops on a dont_touch flop,
and with its clock, reset and scan pins tied low no repair has a reason to touch it. A metal
change that uses the flop moves its clock pin to a leaf of the right clock and its reset pin
to a net of the right reset domain, each with fewer than eight loads within 100 um, and
leaves its scan pins tied, so it joins no chain (``doc/handoff.rst``, Metal-only changes).

Clusters stand on a hexagonal lattice of 158 um pitch, which leaves no point farther than
91.2 um from a lattice point. A point inside a macro or its halo moves to the nearest free
place within 60 um. A cluster is then added at every logic cell still farther than 94 um
from a cluster, which gives the macro channels clusters of their own. On the global placement
of release 1.0 this came to 149 clusters of 1,788 cells, 2.3% of the 77,361 placed cells
and 0.74% of the core. A share of 1.5% would allow about 95 clusters, which at twelve cells
each leaves parts of the core up to about 120 um from the nearest cluster. We chose the
distance over the share.

``make spare-distance`` holds the routed layout to 100 um: every logic cell (every placed
standard cell but spares, fillers, antenna diodes and clock tree cells) must lie within
100 um of the centre of a complete cluster. A cluster's centre is the mean of its cells'
centres, and a cluster is complete when all twelve cells stand with their masters and ties
as above. Spare cells count in the utilization of the final layout.

Timing closure
--------------

Sign-off times the layout with the SDC of ``constraints/``. The flow adds two margins of its
own, which never reach sign-off:

.. list-table::
   :header-rows: 1

   * - margin
     - where
     - reason
   * - setup target of 2.8 ns on the capture registers of every arithmetic stage
     - repair after the tree and at global route
     - The worst slack of the arithmetic stages on the latency path may spread by at most
       1.3 ns after routing. Repair otherwise leaves every path above 0.05 ns alone.
   * - 0.2 ns more hold uncertainty on the SRAM clock pins and the BIST port registers
     - repair at global route
     - Their hold came out up to 0.18 ns worse after detailed routing than global routing
       had estimated.

After detailed routing we extract the wires as sign-off does and repair hold once more on
that extraction (``flow/eco.tcl``). Only the new cells are placed, and the router starts again
from the updated guides. The stage target is taken off first, while the SRAM clock pins keep
their extra hold margin during the repair, because the new cells' wires are only estimated
until they are routed. Some capture clocks cross a macro the long way round, which the
estimates before routing do not show, so hold on scan hops and SRAM inputs is settled there.
