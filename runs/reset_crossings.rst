Reset crossings, the list copy and the waiting flag
===================================================

Three rules of ``doc/interface.rst`` did not hold in the RTL of ``da9c14c`` (release 1.2
candidate), and one project check measured the stage slack on weaker parasitics than the
requirement's corner. This record keeps the runs that showed each fault and the runs after
the mend. The layout of the mended RTL is in ``runs/make_signoff.rst``.

The waiting flag
----------------

``STATUS.waiting`` means that a pass has finished and waits for the queue to drain. In the
cycle after the list copy the sequencer was still in COPY while the queue already held the
pass's own list, so ``waiting`` rose for one ``clk`` cycle and the pulse crossed into
``STATUS`` even for a pass that found the queue empty. ``acq_seq`` now leaves ``waiting``
clear in that cycle (``0640543``).

The bench part ``waiting_flag`` (now in the ``queue`` run) reads ``STATUS`` back to back
through 12 passes that never wait, 18 of the reads landing 1.3 to 6.8 ``clk`` cycles after a
pass's first word. On ``da9c14c``::

   ERROR 1166140.237 ns, cycle 134101: zoom pass 1: STATUS 0x0008011d (busy 1 core_reset 0 record 1 replica 1 waiting 1 result 1 tag 0 count 8) in a read with its setup phase ending at 1166119.237 ns, 3.85 clk cycles after the first word

with four more errors at 4.19, 3.94, 4.53 and 4.28 cycles. On ``8efa164`` it passes (3.2 s).

The list copy against an abort
------------------------------

The peak sort copied the list whenever the queue was empty, whatever the sequencer did in
that cycle, and the sequencer could take an abort by ``bist_en`` or ``presetn`` in the cycle
of the copy and in the cycle after it. A pass then sent its eight words and reported result
2, with count 0 or 8. Now the copy is the completion: the peak sort copies only while the
sequencer is in COPY and sees no stop (``copy_allowed``), and the sequencer takes no abort
in the cycle after a copy (``0640543``).

The parts ``bist_at_copy`` and ``bist_at_drain`` (now in the ``bist`` run) check it.
``bist_at_copy`` raises ``bist_en`` 9 to 0 edges before the first word of a pass that finds
the queue empty, and ``bist_at_drain`` from 4 edges before to 2 after the edge T that takes
the last queued word of the pass before. Every trial must end with result 1 and eight words,
or result 2, count 0 and no word. On ``da9c14c``::

   ERROR 2586299.100 ns, cycle 297412: bist_en 4 clk edges before the first word of a pass: result 2 with 8 words and STATUS 0x00006200 (... result 2 tag 6 count 0), an aborted pass sends no word and shows count 0
   ERROR 2968262.204 ns, cycle 341336: bist_en 3 clk edges before the first word of a pass: result 2 with 8 words and STATUS 0x00087200 (... result 2 tag 7 count 8), ...
   ERROR 2027328.916 ns, cycle 233133: bist_en first high at T - 2, T the edge of the last queued word: result 2 with 8 words and STATUS 0x00005200 (... result 2 tag 5 count 0), ...
   ERROR 2702347.220 ns, cycle 310757: ... at T - 1 ...: result 2 with 8 words and STATUS 0x00007200 (... count 0)
   ERROR 3377365.524 ns, cycle 388381: ... at T + 0 ...: result 2 with 8 words and STATUS 0x00089200 (... count 8)

On ``8efa164`` both pass (3 to 4 s each): ``bist_at_copy`` aborts from 9 to 4 edges before
and completes from 3, and ``bist_at_drain`` aborts from T - 4 to T - 1 and completes from T.

Reset views read as data
------------------------

Each domain read the other reset pin through a ``reset_sync`` of its own clock
(``u_core_reset_view``, ``u_apb_reset_view``), which asserts between two edges, and passed
it through gates into the D inputs of ``busy``, ``result``, ``apb_pslverr``,
``write_allowed``, ``apb_prdata``, the sequencer's ``state``, ``drain_report``,
``unit_abort``, ``done`` and ``copy_req``, and ``command_seen``. A reset falling inside the
spread of those cones around an edge let some of the flops take it and others not.
``0640543`` removes both views: each side now sees the other's reset only through the
synchronized alive flag, which the toggles follow by two stages, and the APB side stages the
core's status words on a completion and shows them when ``busy`` falls, so that a copy taken
while a core reset clears them is always dropped with result 6. The COMMAND refusal after
``rst_n`` falls now starts at the fourth ``pclk`` edge (``doc/interface.rst``, Resets).

Sign-off does not judge reset-domain crossings, so ``make reset-crossings`` was added
(``runs/check_scripts.rst``): 51 unlisted crossings on ``da9c14c``, 45 of them from the two
views, and a pass on the mended RTL with 25 listed crossings. The bench on ``0640543``
failed only where it held the old window (``signoff run --only bench``, 15 of 16 items)::

   fail run/test=reset_core,seed=5: ... core reset -6 clk cycles after a replica command: COMMAND write with its setup phase ending at 378704.668 ns was taken, rst_n fell at 378680.263 ns

``sweep_resets`` now sweeps the core reset from 14 cycles before the COMMAND write and
requires ``apb_pslverr`` from the fourth edge; writes taken at edges 0 to 2 end with result
6. ``reset_core``, ``reset_apb``, ``reset_both``, ``apb`` and ``queue`` pass on ``8efa164``.

The review of the change (``doc/design_review.rst``, R1 to R6) found one more fault in the
RTL: a memory-test abort whose drain saw ``presetn`` still reported result 2 at its end,
which completed the next command written after the APB reset (R1, fixed in ``6a78586``). It
also led to ``record_valid``, ``replica_valid`` and ``waiting`` reading 0 while
``core_reset`` is set (R6, ``133308f``).

Not run: no simulation here resolves a synchronizer stage late, so the extra edge of each
window and the reset's priority at the last edge of the copy and staging windows rest on
reading the RTL.

The presetn in the drain
------------------------

The part ``apb_reset_in_drain`` (now in the ``reset_apb`` run) aborts captures and passes
with ``bist_en`` and pulls ``presetn`` low at 72 points of the drain, then writes a capture
and a replica load, each of which must complete with result 1 only after its whole record or
replica has been offered. On ``0640543``, before ``6a78586``, it failed at the first trial::

   ERROR 192149.414 ns, cycle 22096: presetn 40 clk edges after bist_en rose in a capture (-1007 from the drain end), capture after the old drain: STATUS 0x00000200 (busy 0 ... result 2 ...), expected busy 1 core_reset 0 record 0 replica 0 result 0
   ERROR 192209.414 ns, cycle 22103: capture completed after 74 strobes, the record needs 8192

Only a reset that falls 45 or more edges before the drain's end shows the fault: after a later
one the next capture reaches the core only after the old result 2 has crossed, and the idle
APB side drops that result. On the mended RTL the part passes (2.5 s).
