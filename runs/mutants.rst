Survivors of the 1.0 mutants check
==================================

The mutants check of the 1.0 sign-off caught 26 of 30 mutants over all modules and 17 of 20
in control logic. We wrote each of the seven survivors as a patch in ``tests/mutants/``,
added two run phases to the testbench, proved three survivors equivalent to the design
under the rules of the specification, and caught the last two with project checks of rules
that the specification states. The table in ``tb/README.rst`` says what each mutant
changes at the ports.

Caught by runs
--------------

``tests/mutants/run`` builds the testbench on a scratch copy of the checkout for each patch
with a ``Caught by:`` line, as sign-off builds it, and runs the named run. Its output on the
branch with both new phases::

   mutant                       run                          result first failing line
   unmutated                    test=bist,seed=8             pass
   unmutated                    test=replica_offsets,seed=2  pass
   base_last_step               test=replica_offsets,seed=2  caught ERROR 676327.052 ns, cycle 77775: candidate 9: expected 01046e120000000018, seen 01046e1203e8000018 (tag 1, rank 1, power 145161, K 1000, lag/bin 0/0)
   settle_bist_capture_start    test=bist,seed=8             caught ERROR 983234.980 ns: bist read of select 0 address 0: expected e77fefa44be73ec1 (known bits ffffffffffffffff), seen 4a19096a13b2b1ad
   MUTANTS PASS: 2 mutants caught, unmutated copy passes

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - what catches it
   * - ``rtl/acq_seq.sv:384``, last step of the code-phase base lost
     - ``replica_offsets``
     - The second search pass, with ``CODE_START`` raised by ``2P``, reports ``K = 1000``
       for lag 0 of block 0 instead of 0.
   * - ``rtl/acq_seq.sv:550``, capture start while ``bist_active``
     - ``bist``
     - ``u_rec0`` word 0 of the memory test is overwritten after a refused capture and two
       captures aborted by ``presetn``. Seeds 1 to 7 of the ``bist`` run catch it at 2 to
       4 of the 14 abort steps, and seeds 1 to 13 pass on the unmutated design.

The script was seen to fail once on a clone with two extra patches, one that no longer
applies and one that breaks ``acq_seq.sv``::

   stale: patch does not apply
   broken: build failed, see /var/cache/e5_acq/failcheck/scratch/broken/build.log

Proven equivalent
-----------------

``tests/mutants/prove`` compares ``e5_acq`` with the mutated copy. The units listed in the
scope file are cut out (outputs shared by both copies, inputs compared), every clock is an
input (``clk2fflogic``) and both copies start from zeros. ABC's ``dprove`` must prove that
no compared signal ever differs, and ``bmc3`` must find a difference where a patch expects
one. ``reset_rules.v`` assumes what the specification requires of the resets: each reset
low over at least 8 ``pclk`` and 19 ``clk`` edges (160 ns), and ``test_mode`` at 0. Output
of the last run (5 minutes with six jobs)::

   ok apb_alive_sync_q.1: Lemma in crossing, rules reset_rules, lemma alive_lemma: Networks are equivalent. Time = 22.43 sec
   ok apb_alive_sync_q.2: Proof in crossing_flops, rules reset_rules, lemma alive_lemma: Networks are equivalent. Time = 290.62 sec
   ok apb_alive_sync_q.3: Counterexample in crossing, rules none: the outputs differ, asserted in frame 11
   ok block_index_event.1: Proof in control, rules none: Networks are equivalent. Time = 49.94 sec
   ok control_core_reset_view_late.1: Counterexample in crossing, rules reset_rules: the outputs differ, asserted in frame 48
   ok core_reset_view_meta.1: Proof in crossing, rules reset_rules: Networks are equivalent. Time = 2.89 sec
   ok core_reset_view_meta.2: Counterexample in crossing, rules none: the outputs differ, asserted in frame 4
   PROOFS PASS: 7 checks decided as their patches state

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``rtl/acq_seq.sv:354``, ``blk_index`` loaded outside block starts
     - Equivalent with no input rules, sequencer, crossings, resets and resampler in scope.
   * - ``rtl/reset_sync.sv:12``, ``u_core_reset_view.meta`` stuck at 1
     - Equivalent under the reset rules. Without them ``bmc3`` finds a difference in frame
       4, so the result rests on the specified reset length and ``test_mode``.
   * - ``rtl/sync_2ff.sv:11``, ``u_cdc.u_apb_alive_sync.q`` stuck at 1
     - Equivalent under the reset rules, in two steps. ``alive_lemma.sv`` (core idle or
       draining and no command edge pending while the alive flag lags the reset view) is
       proven on the design, and with it assumed every shared flop and every compared
       signal agree. Comparing the outputs alone, with or without the lemma, ``dprove``
       gave no result in 20 and in 30 minutes (the second by a scope file that had lost
       its ``+flops`` line).
       Without the rules a difference shows in frame 11.

The control patch ``control_core_reset_view_late`` (not a survivor) makes the reset view
release one edge late. The proof with the reset rules finds that difference in frame 48, so
the rules are not vacuous and the check can fail. A first version of the proofs used scopes
that wired the units by hand and missed the instance parameter that the reset view patch
sets in ``e5_acq.sv``, which made that mutant look equivalent even without rules. The
scopes now cut units out of ``e5_acq`` itself. We also dropped ABC's ``scorr -c``, whose
check of the lemma reported a failure in frame 13 that ``bmc3`` and ``yosys-smtbmc`` (16
steps) did not confirm.

Caught by project checks
------------------------

The last two survivors change nothing that the testbench can see at the ports, and neither
is equivalent to the design, so each is answered by a rule of the specification that it
breaks, checked where the rule applies:

* ``rtl/fft_delay_sram.sv:94`` (``u_delay2.leaving`` not reset) breaks the reset rule of
  the specification (Clocks and resets): every flop has an asynchronous reset, but for two
  named flops of ``bist_mux``. ``scripts/reset_rule`` reads the RTL with Yosys and checks
  that every flop bit is reset asynchronously, from the reset net of its clock's domain.
* ``rtl/sram_64x64.sv:52`` (``u_fftd64`` read register in a memory test) breaks the read
  register rule (SRAM macros): the wrapper output changes only to a read's data or to 0 in
  reset. Sign-off's testbench may not reach inside the design, so ``tests/whitebox/`` wraps
  it unchanged with a checker at each of the nine wrapper read ports.

``tests/mutants/run`` now takes ``Caught by check:`` lines, runs the named command in the
unmutated and in the mutated copy, and counts a mutant caught only when the command's last
line says FAIL. Output at commit ``b56e86d``, in a fresh clone with ``JOBS=3``
(27 minutes)::

   mutant                       run                          result first failing line
   unmutated                    test=bist,seed=8             pass
   unmutated                    test=replica_offsets,seed=2  pass
   unmutated                    check 1 (scripts/reset_rule) pass
   unmutated                    check 2 (tests/whitebox/run) pass
   base_last_step               test=replica_offsets,seed=2  caught ERROR 676327.052 ns, cycle 77775: candidate 9: expected 01046e120000000018, seen 01046e1203e8000018 (tag 1, rank 1, power 145161, K 1000, lag/bin 0/0)
   delay2_leaving_reset         check 1 (scripts/reset_rule) caught reset rule violation: u_fft.u_delay2.leaving: 24 bits without an asynchronous reset
   fftd64_bist_read_issued      check 2 (tests/whitebox/run) caught ERROR 775609.284 ns: u_fftd64 read data changed from 0000000000000000 to 208d06e08a799fc8 at a clk edge that follows no read
   settle_bist_capture_start    test=bist,seed=8             caught ERROR 983234.980 ns: bist read of select 0 address 0: expected e77fefa44be73ec1 (known bits ffffffffffffffff), seen 4a19096a13b2b1ad
   MUTANTS PASS: 4 mutants caught, unmutated copy passes

On the design the reset rule reports::

   reset rule: 670 bits reset by apb_rst_n, clocked from pclk
   reset rule: 8809 bits reset by core_rst_n, clocked from clk
   reset rule: 2 bits reset by presetn, clocked from clk
   reset rule: 2 bits reset by presetn, clocked from pclk
   reset rule: 2 bits reset by rst_n, clocked from clk
   reset rule: 2 bits reset by rst_n, clocked from pclk
   reset rule: 1 bit of u_bist_mux.macro_bist_en without reset, a named exception
   reset rule: 1 bit of u_bist_mux.reset_seen without reset, a named exception
   RESET RULE PASS: 9489 flop bits, 9487 with an asynchronous reset, 2 named exceptions

All twelve white-box runs passed on the design (4 min 33 s with six jobs, most of it the
Verilator build). A trial build that placed the same nine checkers inside the testbench
itself ran within noise of the plain testbench (``satellite`` 1.04 s before, 1.06 s with
them); sign-off refuses a testbench that reaches inside the design, so they moved to the
white-box top. The mutated ``u_fftd64`` failed
``bist`` at seeds 1 to 4 and 8 and 13 to 20, each with the same message, and passed the
other eleven runs, since only a memory test selects its BIST port.

Each check was also seen to fail on other bad inputs, in scratch copies:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/reset_rule``
     - ``rec_half_read`` reset from the ``presetn`` reset view instead of ``core_rst_n``
     - ``rec_half_read: 2 bits reset by core_apb_up, not a reset net of the rule``
   * - ``scripts/reset_rule``
     - an asynchronous reset added to ``macro_bist_en``; ``reset_seen`` renamed; a latch
       added; ``apb_rst_n`` on a ``clk`` flop; an active-high use of ``core_rst_n``; no
       ``PDK_ROOT``; no ``yosys``
     - ``RESET RULE FAIL`` with the matching reason each time
   * - ``tests/whitebox/wrapper_checks.sv``
     - bad values forced on ``u_zoom1.dout`` and ``u_product.b_dout`` in a debug copy
     - each of its five messages once
   * - ``tests/mutants/run``
     - two probe patches: the ``base_last_step`` change named as caught by the reset rule,
       and the ``u_delay2`` change named as caught by a command that does not exist
     - ``probe_missed ... missed``, ``unmutated check 1 (scripts/no_such_check) fail``,
       ``probe_absent ... broken``, ``MUTANTS FAIL``

Neither check is part of sign-off's own mutants check, which runs only the sign-off
testbench. Its figure (27 of 30, 18 of 20) does not change, and these two mutants would
still survive there if drawn again.

Sign-off
--------

``signoff run signoff/e5_acq.toml --only lock,design,bench,coverage,mutants`` on the branch
(``build/signoff/bench``), where ``lock`` was not applicable since the clone holds no locked
limits beside it::

   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     4 of 4 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 254 s

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - this branch
   * - mutants, all modules
     - 26 of 30
     - 27 of 30 (1 set aside)
   * - mutants, control logic
     - 17 of 20
     - 18 of 20 (1 set aside)
   * - coverage, lines
     -
     - 99.65% (4,016 of 4,030)
   * - coverage, branches
     -
     - 99.63% (2,691 of 2,701)
   * - run time of the 12 runs (sum of Verilator wall times)
     -
     - 8.2 s

The sign-off check still lists the three proven mutants as survivors
(``reset_sync.sv:12``, ``acq_seq.sv:354``, ``sync_2ff.sv:11``), since its own proof gets
about a minute, and the two that only the project checks catch.

Survivors of the release 1.2 candidate
--------------------------------------

Sign-off's mutants check of ``rel12b`` (RTL of ``f6845bb``, with the bank gates) caught 25 of
30 mutants over all modules, one short of the bar, and passed in control logic. Its survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - what catches it
   * - 18
     - ``rtl/fft_delay_sram.sv:94``, ``u_fft.u_delay2.leaving`` never reset
     - the reset rule (``delay2_leaving_reset``)
   * - 21
     - ``rtl/sram_64x64.sv:53``, ``bist_men & bist_ren`` stuck at 1 in ``u_fftd64.read_issued``
     - the white-box ``bist`` run (``fftd64_bist_read_issued``, regenerated for the gated
       wrapper)
   * - 22
     - ``rtl/sram_512x64.sv:63``, ``u_rec1.u_dout_gate`` enable stuck at 1
     - the white-box ``workload`` run (``rec1_dout_gate_enable``)
   * - 27
     - ``rtl/reset_sync.sv:12``, ``u_core_reset_view.meta`` stuck at 1
     - proved equivalent on the 1.1 RTL by ``tests/mutants/prove``; not run again on the 1.2
       RTL
   * - 32
     - ``rtl/code_mult.sv:207``, bit 0 of ``-12'sd2048`` inverted in the saturation of
       ``product_im``
     - no check yet; no testbench run tells the two constants apart

``tests/mutants/run`` at ``bab6839`` and ``ad5fe45`` printed::

   delay2_leaving_reset         check 1 (scripts/reset_rule) caught reset rule violation: u_fft.u_delay2.leaving: 24 bits without an asynchronous reset
   fftd64_bist_read_issued      check 2 (tests/whitebox/run) caught ERROR 775609.284 ns: u_fftd64 read data changed from 0000000000000000 to 208d06e08a799fc8 at a clk edge that follows no read
   rec1_dout_gate_enable        check 1 (tests/whitebox/run) caught ERROR 273.924 ns: u_rec1 read data changed from 0000000000000000 to ffffffffffffffff at a clk edge that follows no read
   MUTANTS PASS

Sign-off counts only its own testbench runs, which are locked, so the check stays at 25 of 30
and ``signoff/pending`` lists it. Survivor 32 is the only one that no check of the project
catches.

Mutants after the reset crossing mend
-------------------------------------

``signoff run --only bench,coverage,mutants`` on ``6471eec`` (the mended RTL, with the bench
tests ``waiting_flag``, ``bist_at_copy`` and ``bist_at_drain``, then separate runs) caught 26 of 30 mutants over all
modules, the bar, and 18 of 20 in control logic. It failed only on the pending row of the
1.2 candidate, under which nothing failed any more, and the row was removed::

   FAIL  mutants      2 of 3 items passed, 918 s
           fail pending/all: nothing fails under the pending row e5_acq:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - what catches it
   * - 18
     - ``rtl/fft_delay_sram.sv:94``, ``u_fft.u_delay2.leaving`` never reset
     - the reset rule (``delay2_leaving_reset``)
   * - 21
     - ``rtl/sram_64x64.sv:53``, ``bist_men & bist_ren`` stuck at 1 in ``u_fftd64.read_issued``
     - the white-box ``bist`` run (``fftd64_bist_read_issued``)
   * - 22
     - ``rtl/sram_512x64.sv:63``, ``u_rec1.u_dout_gate`` enable stuck at 1
     - the white-box ``workload`` run (``rec1_dout_gate_enable``)
   * - 32
     - ``rtl/code_mult.sv:207``, bit 0 of ``-12'sd2048`` inverted in the saturation of
       ``product_im``
     - no check; no case of the bench drives the imaginary product to negative saturation
   * - 103 (control)
     - ``rtl/acq_regs.sv:321``, the completion condition stuck at 1 for ``staged_block_cycles``
     - no check; the core holds the word from its completion until the next command, so the
       staged copy reloads the same value until ``busy`` falls
   * - 105 (control)
     - ``rtl/acq_regs.sv:259``, ``write`` stuck at 1 for ``carrier_baccel``
     - no check; the configuration clock gate opens only on an allowed write, which is the
       only edge at which ``write`` is high

Survivor 27 of ``rel12b`` (``u_core_reset_view.meta`` stuck at 1) went with the view. The patch
of ``u_cdc.u_apb_alive_sync.q`` stuck at 1, proved equivalent while the view stood beside the
alive flag, is now caught by the bench, since the core no longer sees ``presetn`` at all::

   apb_alive_sync_q             test=reset_apb,seed=6        caught ERROR 79332.745 ns, cycle 9123: capture completed after 3902 strobes, the record needs 8192
   MUTANTS PASS: 1 mutants caught, unmutated copy passes

The last proof, ``block_index_event``, no longer applied after the block parameters moved behind
``u_seq.u_block_gate`` in release 1.2, and sign-off does not draw that mutant any more, so
``tests/mutants/prove`` and its scopes, rules and lemma were removed.
