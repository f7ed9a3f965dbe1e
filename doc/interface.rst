=========================
e5_acq ports and registers
=========================

This is what a user of ``e5_acq``, or a testbench, can see at its ports and registers. Every
input is sampled on the rising edge of its clock. The arithmetic behind the results is in
``spec.rst``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - sample strobe, at most one per cycle
   * - ``sample_i``, ``sample_q``
     - in
     - 4, 4
     - ``clk``
     - sample, two's complement
   * - ``replica_valid``
     - in
     - 1
     - ``clk``
     - replica sample offered
   * - ``replica_i``, ``replica_q``
     - in
     - 4, 4
     - ``clk``
     - replica sample, two's complement
   * - ``replica_ready``
     - out
     - 1
     - ``clk``
     - replica sample taken in a cycle where ``replica_valid`` is also high
   * - ``cand_data``
     - out
     - 70
     - ``clk``
     - candidate word, held while ``cand_valid`` is high and ``cand_ready`` low
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - a candidate is offered
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - the offered candidate is taken in a cycle where ``cand_valid`` is also high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - always high, so every transfer has no wait state
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer refused, in the access phase
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - memory test owns the SRAMs
   * - ``bist_sel``
     - in
     - 4
     - ``clk``
     - macro port under test, see BIST below
   * - ``bist_addr``, ``bist_wdata``, ``bist_mask``
     - in
     - 9, 64, 64
     - ``clk``
     - BIST address, write data, write bit mask (1 writes the bit)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - BIST memory enable, write, read
   * - ``bist_rdata``
     - out
     - 64
     - ``clk``
     - BIST read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

Registers
=========

APB transfers take two ``pclk`` cycles (setup and access) with no wait state. Addresses are
byte addresses of 32-bit registers. Reads of unmapped addresses return 0 without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0xE5AC0120
     - identification, see below
   * - 0x004
     - ``COMMAND``
     - WO
     - 0
     - [2:0] 1 capture, 2 replica load, 3 search pass, 4 zoom pass (reads as 0)
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - state and result of the last command
   * - 0x00C
     - ``BLOCK_INTERVAL``
     - RW
     - 128
     - [16:0] strobes between block starts, 128 or more
   * - 0x010
     - ``CODE_PERIOD``
     - RW
     - 61380
     - [16:0] code period in strobes, 256 or more
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] least power that enters the list
   * - 0x018
     - ``CARRIER_PHASE``
     - RW
     - 0
     - carrier phase of block 0, turns times 2^32
   * - 0x01C
     - ``CARRIER_FREQ``
     - RW
     - 0
     - carrier phase step per sample in block 0
   * - 0x020
     - ``CARRIER_FSTEP``
     - RW
     - 0
     - change of ``CARRIER_FREQ`` per block
   * - 0x024
     - ``CARRIER_BSTEP``
     - RW
     - 0
     - phase advance from block 0 to block 1
   * - 0x028
     - ``CARRIER_BACCEL``
     - RW
     - 0
     - change of that advance per block
   * - 0x02C
     - ``CODE_START``
     - RW
     - 0
     - code drift of block 0, signed Q16.16 samples
   * - 0x030
     - ``CODE_STEP``
     - RW
     - 0
     - code drift per block, signed Q16.16
   * - 0x034
     - ``CODE_RATE``
     - RW
     - 0
     - [9:0] signed code Doppler, units of 2^-16
   * - 0x038
     - ``DECHIRP_STEP``
     - RW
     - 0
     - dechirp phase step from block 0 to block 1
   * - 0x03C
     - ``DECHIRP_ACCEL``
     - RW
     - 0
     - change of that step per block
   * - 0x040
     - ``SIGN_LO``
     - RW
     - 0
     - secondary-code signs of blocks 0 to 31 (bit b)
   * - 0x044
     - ``SIGN_HI``
     - RW
     - 0
     - signs of blocks 32 to 63
   * - 0x050
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - [15:0] largest interval between the first product writes of consecutive blocks in the
       last pass that the core started since its reset (0 if none). A core reset leaves it
       unchanged until the next command completes. After a pass aborted by ``bist_en`` it
       covers only the blocks that wrote a product before the abort (0 if none did).
   * - 0x054
     - ``LATENCY``
     - RO
     - 0
     - [8:0] least and [24:16] largest record-to-product latency of a block in the same pass
       as ``BLOCK_CYCLES``, kept and limited in the same way
   * - 0x080 + 4c
     - ``ZOOM_PHASE0..7``
     - RW
     - 0
     - [16:0] code phase of zoom candidate ``c``

Unused bits read as 0 and are ignored on write.

``ID`` bits:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - value in release 1.2
     - meaning
   * - [3:0]
     - ``metal_revision``
     - 0
     - metal revision of the release; each bit comes from a tie cell of its own
   * - [7:4]
     - ``minor``
     - 2
     - minor release
   * - [15:8]
     - ``major``
     - 1
     - major release
   * - [31:16]
     - ``block``
     - 0xE5AC
     - block code

A new base (all layers) raises ``minor`` or ``major`` and starts ``metal_revision`` at 0.
A metal-only change raises ``metal_revision`` by moving a bit's net from its tie cell to a
spare tie cell of the other value, so the first metal fix of release 1.2 reads 0xE5AC0121.
Releases 1.1 and 1.1.1 read 0xE5AC0110, and release 1.0 read 0xE5AC0100.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [0]
     - ``busy``
     - a command was written and has not completed
   * - [1]
     - ``core_reset``
     - the ``clk`` domain is in reset. ``record_valid``, ``replica_valid`` and ``waiting`` read 0
       while it is set.
   * - [2]
     - ``record_valid``
     - a capture completed and no capture, memory test or core reset has followed
   * - [3]
     - ``replica_valid``
     - a replica load completed and no replica load, memory test or core reset has followed
   * - [4]
     - ``waiting``
     - a pass has finished and waits for the candidate queue to drain
   * - [11:8]
     - ``result``
     - 0 none, 1 completed, 2 aborted by ``bist_en``, 3 refused for an invalid record or replica, 6 dropped by a core reset (words of a pass that completed just before the reset may have left).
       While ``busy`` is set, ``result``, ``pass_tag`` and ``count`` keep the values of the
       previous command.
   * - [15:12]
     - ``pass_tag``
     - tag of the last pass
   * - [19:16]
     - ``count``
     - entries in the last pass's list (0 to 8)

Refused transfers
-----------------

A write gets ``apb_pslverr`` and changes nothing when:

* it writes ``COMMAND`` while ``busy`` or ``core_reset`` is set, or with an unknown opcode;
* it writes ``COMMAND`` with a pass opcode while ``record_valid`` or ``replica_valid`` is clear;
* it writes any configuration register while ``busy`` is set;
* it writes ``BLOCK_INTERVAL`` with bits [16:0] below 128, or ``CODE_PERIOD`` with bits [16:0] below 256;
* it writes a read-only or unmapped address.

Commands
========

A command written to ``COMMAND`` sets ``busy`` at once. An idle core accepts it within 10
``clk`` cycles after the ``pclk`` edge that ends the APB access phase. A capture stores
strobes from the one sampled at the ninth ``clk`` edge after that ``pclk`` edge, 8 to 9
``clk`` cycles after it, or at the tenth edge if the first stage of the command synchronizer
resolves late. A source that must place sample 0 exactly therefore holds ``sample_valid``
low for 10 ``clk`` cycles after that ``pclk`` edge. After an aborted command the core accepts
the next one only once the aborted frames have left the pipeline, 1,024 ``clk`` cycles after
the abort. The core copies every configuration register when it accepts the command, so
registers written later apply to the next one.
When the command completes, ``STATUS`` shows its result and ``busy`` clears. A command
can still be refused by the core if a memory test started after the APB check (result 2
or 3). A pass that the core takes while ``bist_en`` is high completes with result 2 even
when ``record_valid`` or ``replica_valid`` is already clear, because result 2 takes
precedence over result 3.

Pass tags count the passes that the core starts, from 0 after a core reset, modulo 16. A
pass that completes at once with result 2, or that the core refuses with result 3, uses no
tag, and ``STATUS`` then keeps the ``pass_tag`` and ``count`` of the pass before. A pass that
``presetn`` aborts before the core has started it uses no tag either.

Candidate word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - search pass
     - zoom pass
   * - [69]
     - last word of the list
     - same
   * - [68]
     - 0
     - 1
   * - [67:64]
     - pass tag
     - pass tag
   * - [63:41]
     - power
     - power
   * - [40:24]
     - code phase ``K``
     - ``ZOOM_PHASE`` of the candidate
   * - [23:16]
     - lag ``L``
     - 0
   * - [15:10]
     - block
     - Doppler bin
   * - [9:7]
     - 0
     - candidate ``c``
   * - [6:4]
     - rank in the list, 0 strongest
     - same
   * - [3:0]
     - entries in the list
     - same

A pass whose list is empty sends no word. The words of one list leave in rank order, and all
words of a pass leave before any word of a later pass.

Orders and collisions
=====================

Candidate queue and the end of a pass
   The list is copied into the queue only when the queue is empty. A pass that ends while
   words of the previous pass are still queued waits with ``waiting`` set, and completes when
   its list has been copied. So every word arrives once, in order, whatever ``cand_ready``
   does, and a new command is not accepted until then.

Commands while busy or in reset
   A command written while ``busy`` or ``core_reset`` is set gets ``apb_pslverr`` and is
   dropped. Only one command is ever outstanding.

Memory test against the function
   Raising ``bist_en`` aborts a running capture, replica load or pass, and clears
   ``record_valid`` and ``replica_valid``, since the test may overwrite any macro. The aborted
   command completes with result 2 once its frames have left the pipeline, about 1,050
   cycles after ``bist_en`` rises, and sends no candidate. A replica load can still take
   samples on ``replica_ready`` in the first four cycles in which ``bist_en`` is high, and the
   aborted load discards them. Words already in the queue still leave. A pass has completed
   once its list is copied into the queue, so a pass either completes with result 1 and
   sends its words, or is aborted with result 2, count 0, its own tag and no word. A copy that would fall
   in the first cycle in which the core sees ``bist_en`` high is not made, and from the cycle
   after a copy the pass is no longer aborted. A command accepted while ``bist_en`` is high
   completes at once with result 2. A pass needs a new capture and replica load after a
   memory test.

Equal zoom phases
   Each candidate has its own holding register and its own bank address, so equal
   ``ZOOM_PHASE`` values give equal copies, and lags 0 and 128 are both stored.

Product buffer
   Port B reads of block ``b`` lead the port A writes of block ``b + 1`` to the same address
   by about 26 cycles. The two ports never access one address in the same cycle.

Replica macro at the start of a pass
   A replica load completes only after its last ``u_replica`` write, and a pass is accepted
   only after that, so block 0 never reads a word that is still being written.

Sample port
   Strobes outside a capture are ignored. Strobes arriving between blocks are counted but not
   stored.

Resets
======

Both resets must be held low for at least 160 ns.

``rst_n`` alone
   The ``clk`` domain returns to idle. A running command stops, the queue empties,
   ``cand_valid`` falls, ``record_valid`` and ``replica_valid`` clear and the pass tag restarts
   at 0. The APB side sees ``core_reset`` from the third ``pclk`` edge after ``rst_n`` falls
   (the fourth if its synchronizer's first stage resolves late) and drops an outstanding
   command with result 6. A transfer whose setup phase ends at the third, fourth or fifth
   ``pclk`` edge after ``rst_n`` rises, or later, reads ``core_reset`` clear and can write
   ``COMMAND``. Which of the three it is depends on the phase of ``clk`` against ``pclk``. A
   synchronizer's first stage that resolves late can move it one edge later, but never past
   the fifth. ``STATUS`` keeps ``pass_tag`` and ``count`` until the next command completes,
   which shows both as 0, and the next pass has tag 0. After the reset, no command starts
   and no completion is reported until a new command is written.

``presetn`` alone
   The registers return to their reset values, ``busy`` clears and the result reads 0. A
   running command is aborted, sends no candidate and reports no completion. The core sees
   the reset two or three ``clk`` cycles after ``presetn`` falls, and a pass whose list was
   copied before then has completed, so its words leave. A valid record or replica stays
   valid, while a capture or replica load that the reset aborts leaves its flag clear, since
   each flag clears when its command starts. Words already in the queue still leave. A
   transfer whose setup phase ends at one of the first two ``pclk`` edges after ``presetn``
   rises, while the APB side's reset synchronizer releases, gets ``apb_pslverr`` and does
   nothing, and a read returns 0. At the next two edges its synchronizers are still filling:
   ``STATUS`` reads ``core_reset`` set and the other core flags clear, and a ``COMMAND``
   write gets ``apb_pslverr``. Where the first stage of that reset synchronizer resolves
   late, each of these windows ends one edge later.

Both together
   Every register returns to its reset value, and the first four ``pclk`` edges after
   ``presetn`` rises behave as for ``presetn`` alone.

No port takes a transfer while the logic behind it is in reset: ``replica_ready`` and
``cand_valid`` are low, strobes are ignored, BIST requests are ignored, and a ``COMMAND``
write whose setup phase ends at the fourth ``pclk`` edge after ``rst_n`` falls, or later, gets
``apb_pslverr``. The APB side learns of the core reset through a two-stage synchronizer, and
the slave decides a transfer at the end of its setup phase, so a ``COMMAND`` write whose
setup phase ends at one of the first three edges, or that is already in its access phase,
may still be taken. It is then dropped with result 6 as above.

A core reset during a memory test clears every memory enable at once and drops the BIST
enables of the macros two cycles later, so the datasheet's idle cycle around them holds.
BIST reads in flight are lost, a BIST write presented in the cycle in which ``rst_n`` falls
or in the two cycles before may be lost, and ``bist_rdata`` reads 0 during the reset. If
``bist_en`` is still high when the reset ends, the rising sequence runs again and requests
may be presented from the eighth cycle after the reset ends (the ninth where the first stage
of the core's reset synchronizer resolves late).

BIST
====

While ``bist_en`` is high, the SRAMs belong to the memory test. When ``bist_en`` rises, every
memory enable is held low for one cycle, then each macro's BIST enable is raised, and every
enable is held low for one more cycle. The same happens in reverse when it falls. A BIST
request may be presented from the eighth cycle after the first cycle in which ``bist_en``
is high, and the function resumes eight cycles after ``bist_en`` falls.

``bist_sel`` chooses the macro port: 0 ``u_rec0``, 1 ``u_rec1``, 2 ``u_fftd128``, 3 ``u_fftd64``,
4 ``u_replica``, 5 ``u_product`` port A, 6 ``u_product`` port B, 7 ``u_zoom0``, 8 ``u_zoom1``. Other
values (9 to 15) select nothing, so a read with one of them returns no word and
``bist_rdata`` keeps its value. Address bits above the macro's depth and data and mask bits
above its width are ignored. A read request presented in cycle ``t`` (``bist_men`` and ``bist_ren``
high) returns its word on ``bist_rdata`` in cycle ``t + 6``, with bits above the macro's width
zero.
