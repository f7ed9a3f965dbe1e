=============
Design review
=============

The plan was broken against concrete cases before design work started, and again after the
specification changed it. Each row gives the failing case, its severity, the fix in the
design or the reason for none, and the bench run, assertion or flow run that covers it. The
result column gives the outcome of that run and the commit it was taken at.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P0
     - A single-port product buffer must take 256 writes and 256 reads in overlapping windows of every 512-cycle period. One port forces about 509 cycles of latency against 296.
     - high
     - Two-port ``u_product``, reused in place with the address order alternating by block parity.
     - bench ``workload`` (LATENCY and BLOCK_CYCLES registers, results against the model)
   * - R1
     - Multiplying by the replica spectrum itself gives a convolution, so a block equal to the replica advanced by 40 samples shows no peak.
     - high
     - The replica spectrum is stored conjugated. The lag convention is ``L = (256 - k) mod 256``, valid for 0 to 128.
     - bench ``replica_offsets`` (lags 0, 40, 128)
   * - R2
     - With consecutive blocks and one replica the code moves 128 lags per block, so a fixed lag holds the code in one block only.
     - high
     - Programmable block interval, carrier phase per block from the time tags, code drift into the lag and the Farrow start fraction.
     - bench ``satellite`` (code phase and Doppler bin against the model)
   * - R3
     - One list serves the port and the next pass, so a pass that ends while candidates are still queued loses or mixes them.
     - high
     - Eight-entry candidate queue, loaded only when empty. The pass waits with ``STATUS.waiting``.
     - bench ``queue``
   * - R4
     - A reset of one domain alone could start a pass or report one done, change configuration under a pass, or run a command written during the reset.
     - high
     - Configuration copied at accept, each domain sees the other's reset, commands refused while busy or in reset, minimum reset length 160 ns.
     - bench ``reset_core``, ``reset_apb``, ``reset_both``
   * - R5
     - Six macros stacked in one column leave about 20 um of rows in each channel.
     - high
     - Two macro groups per column, 150 um channels, 10 um halos on pin edges.
     - floorplan script's channel report, first placement
   * - R6
     - Registers placed by function leave a 2.9 ns spread of stage slacks against 1.3 ns.
     - high
     - One logic-depth target per stage, rescales folded into the stage before.
     - stage slack spread script after synthesis, placement and routing
   * - R7
     - Raising ``bist_en`` during a pass breaks the idle cycles around the BIST enable and corrupts the delay line.
     - medium
     - ``bist_mux`` holds every enable low around each change. ``bist_en`` aborts the command.
     - bench ``bist``
   * - R8
     - Two candidates with the same lag need two writes to a single-port bank in one cycle.
     - medium
     - One holding register per candidate, written in idle cycles.
     - bench ``equal_lags``
   * - R9
     - The cubic interpolator needs taps outside the block, and a wrapped word address would read the start of the record.
     - medium
     - Taps outside samples 0 to 127 are zero, and only the block's own 16 words are read. ``CODE_RATE`` is bounded to 10 bits.
     - bench ``code_doppler``
   * - R10
     - SRAM input hold at the slow corner is about 1 ns, so every macro input launched from a flop misses hold.
     - medium
     - Macro clock pins tapped early from the tree, hold repaired with both corners loaded.
     - hold at both corners after the clock tree
   * - R11
     - About 5,200 scan flops leave too little area for the other cells in a core sized before synthesis.
     - medium
     - Outline sized from the first full synthesis after scan insertion.
     - floorplan derivation, placed utilization check
   * - R12
     - A uniform Metal5 strap pitch can miss the 19 um ``VDDARRAY!`` band of the 64x64 macros.
     - medium
     - A macro grid per SRAM instance with a strap on each supply band.
     - check_power_grid after the grid step
   * - R13
     - Zoom transforms entering stage 3 while the last inverse occupies it, or reading block 63 before it is written.
     - medium
     - Zoom frames enter at ``P65 + 320``, after the last inverse output and the bank swap.
     - bench ``satellite``, ``workload`` (zoom words against the model)
   * - R14
     - Block 0 reads ``u_replica`` while the replica transform still writes it.
     - medium
     - A pass is accepted only after the replica load has completed its last write.
     - bench ``workload``

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every E5 component carries a secondary code with one chip per primary period. With blocks one period apart, E5b-I's 1110 gives four equal Doppler peaks 16 bins apart.
     - high
     - A 64-bit sign word per pass (``SIGN_LO``, ``SIGN_HI``) negates each block's zoom value before the dechirp.
     - bench ``satellite`` (one peak at the expected bin)
   * - S2
     - The command toggle and the reset state cross in separate synchronizers, so a reset of one domain alone can be seen as a toggle edge one cycle before the reset.
     - high
     - Each synchronized toggle is delayed two cycles more than the reset state, and the edge detector follows the toggle while the other side is in reset and until its own synchronizers have filled.
     - bench ``reset_core``, ``reset_apb`` (each cycle of a toggle crossing)
   * - S3
     - One code phase repeated in every block fills all eight places of the search list, hiding a weaker phase.
     - high
     - One list entry per code phase (lag corrected for block start and drift). A later value for a listed phase only replaces its entry, and only if larger.
     - bench ``two_phases``
   * - S4
     - A memory test during a capture, or between a capture and a pass, leaves test patterns in the record, and the next pass sends candidates without an error.
     - high
     - Record-valid and replica-valid flags, set when a load completes and cleared by ``bist_en`` or a core reset. Loads abort on ``bist_en``, and passes lacking either flag are refused.
     - bench ``bist``

Review of the specification
===========================

The specification changed the plan (sign word, one list entry per code phase, valid flags,
delayed toggles), so it was reviewed the same way, from the requirements and the changed
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The reset state crossed through a plain ``sync_2ff``. ``rst_n`` falling clears the done toggle and raises the reset state together, and with 0.5 ns of skew a ``pclk`` edge can take the toggle change first, so the APB side reports a completion and never gives result 6. ``presetn`` alone is the same in the other direction.
     - high
     - Toggles pass two more stages than the alive flag that shows the other side's reset, so the flag always arrives first. No flop reads the other reset pin as data (``make reset-crossings``).
     - bench ``reset_core``, ``reset_apb``
   * - C2
     - An abort by ``presetn`` or ``bist_en`` leaves frames in the transform. A replica load started 20 cycles later stages samples on ``u_product`` port A while aborted products still write it, and a new pass's list takes aborted inverse outputs.
     - high
     - After an abort the core accepts the next command only when the pipeline has drained (1,024 cycles).
     - bench ``reset_apb``, ``bist`` (a load or pass right after the abort, results against the model)
   * - C3
     - For two ``pclk`` cycles after ``rst_n`` falls, a ``COMMAND`` write is still accepted. After ``presetn`` alone, the first access sees the reset values of the status synchronizers and a pass is refused although the record is valid.
     - medium
     - A ``COMMAND`` write taken in the first three ``pclk`` edges after ``rst_n`` falls is dropped with result 6, and the interface gives that window. For four ``pclk`` cycles after ``presetn`` ends, ``STATUS`` shows ``core_reset`` and ``COMMAND`` is refused, as the interface states.
     - bench ``reset_core``, ``reset_apb`` (an access in the first cycle after each reset)
   * - C4
     - ``rst_n`` falling in a BIST write clears the memory enable and the macro BIST enable in the same instant, breaking the datasheet's idle cycle around ``A_BIST_EN``. The BIST port's behaviour in reset was not specified.
     - medium
     - Enables clear at once, the macro BIST enables two cycles later. The interface gives the BIST port in and after a core reset.
     - bench ``bist``
   * - C5
     - A zoom bin of -2048-2048j has a power of ``2**23``, which wraps to 0 in the 23-bit field.
     - low
     - Power saturates to ``2**23 - 1``.
     - model self-check, bench ``satellite``

Review of the west corridor
===========================

The west column was moved 40 um off the core's west edge after the first routed layouts,
because nets between a west channel and the logic beyond its macro could pass only the
macro's east end. The changed floorplan was reviewed from the requirements and the changed
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Beside ``u_rec1`` the corridor has 83 vertical tracks on each of Metal2 and Metal4, about 99 after the router's reserves, while about 133 of the 265 nets across the macro are shorter round the west end. The rest overflow or take the east end, up to 1.6 mm.
     - medium
     - None in the floorplan. Global routing sends the nets that do not fit round the east end, and repair at global route buffers them with the fitted wire capacitance. The specification states the track count.
     - global route of layout ``rc3``: no overflow
   * - W2
     - The stated gain was wrong by a factor of two. A net from the middle of a channel runs about 820 um further either way; the corridor cuts the worst case from about 1,600 um to 820 um and the typical case from 550 to 280 um.
     - low
     - Figures corrected in the specification. Repair at global route sees the detours with the fitted wire capacitance.
     - ``make stage-slack`` on the routed layout
   * - W3
     - Moving ``u_rec0`` and ``u_fftd64`` gains nothing, since no logic lies beyond them. Their share of the row loss is 11,028 um2 (0.33% of the core).
     - low
     - None. The column moves as one, so that each pair's pin edges stay in line. The 0.33% is accepted.
     - utilization at the floorplan (``scripts/check_floorplan.tcl``)

Review of the channel clock trees
=================================

The clock section of the specification changed after layout ``clean5``: per-channel
sub-trees, a clock buffer in front of each SRAM and buffers in front of far SRAM pins. The
change was reviewed against the requirements alone, with hand arithmetic from the kit's
Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A channel root of a gated clock must stay behind its unit's clock gate, but no tap
       behind the gate arrives early enough for a sub-tree of about 1.1 ns. The capture
       registers in the record channel would then be clocked about 0.85 ns after the mean
       at slow, which costs hold on every path into the channel and setup on every path out.
     - high
     - The roots are retapped only inside their own gated tree, and a root that finds no
       early tap takes the earliest net of that tree. Since d590a86 each clock gate is moved
       along its parent tree first, so that its registers arrive at the mean, which gives the
       record channel's capture registers their early taps. Roots that still find none are
       the subject of K5.
     - ``clock taps`` lines of the tree step log; arrivals per channel in ``runs/clock_tree.rst``
   * - K2
     - The SRAM clock lead is taken at the tap, so the buffer behind it (about 0.2 ns with the
       tap wire) leaves about 0.4 ns at the pin. Hold at ``A_DIN`` of ``u_rec0`` reads -0.33 ns
       at slow before repair.
     - medium
     - The tap target allows 0.1 ns for the buffer. The rest is left to hold repair, which
       delays the SRAM inputs, and the hold cells are counted per channel. A tap chosen by the
       arrival at the pin would save those cells.
     - sign-off ``slack`` (hold at every corner and mode); ``scripts/hold_cells.tcl``
   * - K3
     - A scan hop between a register just outside a channel and one inside shares the clock
       only down to the root's tap. At fast in shift it reads -0.04 ns with adverse skew.
     - low
     - The flow leaves ``scan_en`` free, so hold repair sees the shift paths in every
       session.
     - sign-off ``slack`` in mode ``shift``; ``make scan-shift``
   * - K4
     - ``make clock-channels`` only reported, with no failing condition.
     - low
     - It now fails on any tree net across a macro or any clock pin over 150 ps, and failed
       on the routed ``clean5`` (49 nets, 28 pins).
     - ``make clock-channels`` in ``make signoff``

Review of the port roots and clock gate taps
============================================

The clock section changed again after layout ``clean7``: port registers behind roots of their
own, and clock gates moved along their parent tree to bring their registers to the mean
arrival. The change was reviewed against the requirements alone, with read-only timing
queries on the placement estimate of trial ``tree10f`` (the flow of ``d590a86``), the tap lines
of its log and the kit's Liberty. No routed figure of this flow was read.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K5
     - The capture sample registers arrive 0.34 to 0.37 ns after the mean of 4.034 ns at
       slow. Both capture port roots found no early tap, and their clock runs from the gate
       into the record channel through four delay buffers of the tree builder and a mouth
       buffer added after the taps, about 1,800 um of clock wire to registers 400 to 570 um
       from the gate. With the 0.2 ns that routing added on ``clean7``, this reaches about
       0.55 ns against the 0.5 ns window.
     - high
     - Open. A copy of the capture gate at the port root, tapped from the ungated tree, or one
       more tap round after the last mouth pass. The closing run shows the routed figure.
     - sign-off ``clocks`` (``port_skew/func/slow_1p08V_125C/clk``); ``make port-registers``
   * - K6
     - Placing the capture gate for its nine port registers moves the rest of that unit 0.35
       to 0.50 ns early, so the ``u_rec0`` clock leads the registers that drive its inputs by
       about nothing instead of the 0.6 ns planned, and each data input needs about 1 ns of
       hold cells at slow.
     - medium
     - The K5 fix, or an SRAM tap taken from the mean of its own input registers. Hold repair
       covers it in the meantime at the cost of hold cells.
     - sign-off ``slack`` (hold at fast, both modes); ``scripts/hold_cells.tcl``
   * - K7
     - The gates are tapped against the mean read before any gate moves (about 3.85 ns). The
       gates carry 4,837 of the 8,430 clk registers, and the mean ends the step at 4.034 ns,
       more than the 0.1 ns band. ``tree10e`` showed a gate skipped as inside the band that
       ended late.
     - medium
     - Repeat the gate and root taps until the mean settles, or add a last tap round at the
       end of the step.
     - tree step log; sign-off ``clocks``
   * - K8
     - The functional mode times ``scan_out[6:0]``, so the last flop of each chain is a port
       register too, and the flow puts it behind no root. It reads -0.16 to +0.03 ns from the
       mean, so nothing fails.
     - low
     - Put the chain ends behind a port root and name them in the specification.
     - sign-off ``clocks``

Cases that were worked and did not fail: the clock gating setup and hold of the moved gates
(at least 2.31 ns of setup at slow and 0.78 ns of hold at fast), the fanout of the early taps
(three loads at most), the slew at the gate outputs (0.26 to 0.37 ns at slow), the window at
typical and fast and in mode ``shift``, the ``pclk`` window, the other port groups (within
0.11 ns of the mean), and the clock polarity at every tap (the inverters on tree nets are the
tree builder's dummy loads, with no connected output).

Review of the spare cells and the metal revision field
=====================================================

For release 1.1 the specification gained spare cell clusters, a metal revision field in
``ID`` and a procedure for metal-only changes (``doc/spec.rst``, Spare cells and metal fixes).
The change was reviewed against the requirements alone, with the kit's Liberty and LEF
figures and the floorplan numbers of the specification. No layout of the new flow was read.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The routed base is rebuilt by ``make`` from the checkout, since no database or GDS is
       committed. A newer OpenROAD or another thread count can move cells, and the base-layer
       compare then checks the metal change against that same rebuild and passes, while the
       masks no longer match the base layers already made.
     - high
     - The metal-only stage holds the rebuilt base to a committed digest of the released
       base's placement and base layers, with the tool versions beside it, and stops when
       they differ. The taped-out GDS itself is archived outside the repository.
     - metal-only stage log; ``runs/eco_trial.rst``
   * - M2
     - A fix that needs the spare flop must join its clock pin to a tree leaf, and the tree
       fills leaves to eight sinks, so a full leaf gets a ninth load against the fanout limit
       of 8. Its reset pin meets the same limit on the buffered reset net, and a flop left
       out of reset fails the four-state reset check.
     - high
     - A change list takes the flop's clock from the leaf of the same clock with the fewest
       sinks within 100 um and its reset from the reset net of the same domain with the fewest
       loads, and stops if even that one has eight (``eco_net_with_room`` in
       ``flow/eco_metal.tcl``); a spare ``buf_4`` on a net with room is the fallback.
       ``frozen`` lets a spare flop join a leaf (``except``, with its reason).
     - ``eco/trial_flop.tcl`` and sign-off ``electrical``, ``clocks`` and ``slack`` of its
       layout; ``tests/eco/net_with_room.tcl``
   * - M3
     - A fix that may not touch fill runs new wires through metal fill, and refilling with the
       kit's script also redraws the Activ and GatPoly fill. "Up to and including contact"
       taken by GDS number leaves out nSD (7), pSD (14), SalBlock (28), NWell (31),
       ThickGateOx (44) and PWell (46).
     - high
     - The block's GDS carries no fill (the flow draws none, and sign-off's density rules are
       not run), so fill belongs to the chip and must follow the metal fix. The base-layer
       check names its layers by number and datatype from the kit's layer map, the fill
       datatypes of the front-end layers included.
     - ``make base-layers``; its list in ``runs/eco_trial.rst``
   * - M4
     - Even a bare revision change uses a ``spare_K_tiehi``, so cluster K is no longer
       complete, and cells near it lose their cluster within 100 um. ``make spare-distance``
       fails on every metal revision.
     - medium
     - The distance rule holds the base only. A metal revision lists the spares that it uses.
     - ``make spare-distance`` on the base in ``make signoff``
   * - M5
     - A missing term on a select net whose clones already drive eight loads needs the
       cluster's ``buf_4`` to split a clone, and the ``a21o_1`` then drives 100 um of wire and
       eight select pins, about 0.5 ns at slow with 5% OCV. The base keeps no slack for this.
     - medium
     - No base target is added. A metal change is signed off with the base's limits, so a fix
       that misses timing is found there, and a fix on such a net is planned with the slack
       of its endpoints at hand.
     - sign-off ``slack`` of the changed layout

Cases that were worked and did not fail: the plan's figures (165.1 um2 a cluster, 1,788 cells
or 2.31% of 77,361, 0.74% of the core, a covering radius of 91.2 um), the tie nets (6, 6 and
5 pins), the revision bit's loads and antenna, the channels (no cluster is counted across a
macro, since the thinnest macro with its halos is 114 um tall, and a row of clusters covers a
130 um channel), the routing (the technology LEF has no via on Cont), the antenna of a 140 um
Metal2 leg at a spare input, the unused spares through the tree, repair, scan stitching and
fill, and an inverted status bit through a spare inverter at 100 um (about 0.25 ns on a
``pclk`` path).

Review of the release 1.2 power plan
====================================

Release 1.2 changes the clocking: a clock tree of smaller buffers with its dead cells removed,
and clock gates over register banks (``doc/power.rst``, Release 1.2 plan). The plan was
reviewed against the requirements, the specification and the plan alone, recomputing its
figures from the tables it gives. No layout or RTL of release 1.2 exists yet, so the
covering runs are those of the plan's trials, and the rest is work for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``rst_n`` falls during a memory test. The ``bist_mux`` edge registers clear at once,
       so a gate whose enable is ``edge_en`` or ``bist_active`` closes. The two ``bist_mux``
       flops without asynchronous reset then get no ``clk`` edge, the macros stay in the
       memory test through the reset and after it, and captures and passes lose their SRAM
       accesses. The BIST edge registers are also port registers, which the plan keeps out of
       bank gates elsewhere. The workload never changes a ``bist_mux`` register, so it
       supports no enable there.
     - high
     - The BIST edge registers and the two flops without reset stay on the free-running
       ``clk`` (about 210 bits, 1 mW). Any other ``bist_mux`` gate takes its enable from
       registered state and is held open while ``core_rst_n`` is asserted. The projection
       carries the 1 mW.
     - the testbench's ``bist`` run (``rst_n`` during a memory test); ``make xcheck``;
       ``doc/power.rst``, Step 2
   * - G2
     - The peak sort's list is gated on ``insert``, but on an insert at rank 5 entries 0 to 4
       must hold while 5 to 7 load. Each entry keeps its own select, so the multiplexers that
       ``t2`` removed stay, the area credit does not apply, and a mutant that raises the gate
       enable changes no output.
     - medium
     - Gates are exact (the bank's whole RTL enable, multiplexers removed, area counted) or
       coarse (multiplexers kept, no area counted). Each coarse gate gets a formal property
       that the bank never changes at an edge where the enable is low.
     - ``doc/power.rst``, Step 2
   * - G3
     - Clock pin slew was given at the typical corner only, where ``t1`` shows 89 ps. The
       150 ps that ``make clock-channels`` holds the pins to must also hold at the slow corner,
       and ``t1b``'s ``buf_4`` leaves already miss it at typical. The projection that scaled
       ``t2`` by ``t1b``'s tree rested on that tree.
     - medium
     - Slow-corner slews added for every trial (``t1`` 123 ps, ``t1b`` 229 ps with 9 pins
       over, ``t2`` 369 ps). The ``buf_4`` projection was dropped, and ``t1b`` stands as a
       bound only.
     - ``make clock-channels CORNER=slow`` on the trial databases (``runs/power/cts_*``)
   * - G4
     - The plan said that the release's +0.019 ns of fast-corner hold leaves room for a tree
       step that ends 0.03 ns worse, which does not add up, and hold is repaired again after
       global route and routing, on a database from which the dead cells are gone. In
       ``tree3`` a repair after such a removal crashed.
     - low
     - The cost of step 1 is stated in hold cells of the later repairs. ``t1`` was taken on
       through global route, with its repairs, on the database without the dead cells.
     - ``runs/power_trials.rst``, global route of ``t1``
   * - G5
     - One factor for the total and one for the clock network imply that ``t1``'s non-clock
       power falls by 0.36 mW, which nothing in ``t1`` changes. The projections were 0.2 to
       0.4 mW low.
     - low
     - The clock network is scaled by 0.9783 and the rest by 1.0082: ``t1`` 63.6 mW and
       ``t2`` 41.4 mW.
     - ``doc/power.rst``, Projection

Smaller figures found wrong and corrected: the share of the run in replica intake (0.23%,
not 0.3%), the power of a flop clocked at every edge (5.0 uW for the idle BIST flops, where
3.5 uW is the average of all), and the peak sort's 1,205 flops in the layout against 1,216 bits
in the RTL. Cases that were worked and did not fail: the scale factors, the trial
projections, the phase shares and energies, the sums of the unit table, the count of clock
nets, the extra hold buffers, the area savings and the arrival shifts.

Results
=======

Bench runs from the sign-off run of layout ``clean5`` (RTL of 181a76e, all twelve runs pass);
flow and sign-off figures from the same run (``runs/make_signoff.rst``) unless a row names
another.

.. list-table::
   :header-rows: 1

   * - id
     - outcome
   * - P0, R14
     - ``workload`` passes: LATENCY 294 in every block, BLOCK_CYCLES 512, words equal to the model
   * - R1
     - ``replica_offsets`` passes: lags 0, 40 and 128 found
   * - R2, R13, S1
     - ``satellite`` passes: code phase in the search, one Doppler peak in the zoom, words equal to the model
   * - R3
     - ``queue`` passes
   * - R4, S2, C1, C3
     - ``reset_core``, ``reset_apb`` and ``reset_both`` pass, with every cycle of a toggle crossing and the release edges swept
   * - R5
     - global routing converges with no overflow in ``clean5`` (partial placement blockage over the west channels, west corridor); the channel report is printed by the floorplan step
   * - R6
     - ``make stage-slack`` on the routed ``clean5``: spread 1.037 ns (farrow_v2_add 2.680 to butterfly_6 3.717), passes; 2.486 ns on ``clean4`` before the third cut and the stage target (``runs/stage_slack.rst``)
   * - R7, S4, C4
     - ``bist`` passes
   * - R8
     - ``equal_lags`` passes
   * - R9
     - ``code_doppler`` passes
   * - R10
     - SRAM clock pins moved 0.6 ns ahead; sign-off ``slack`` on ``clean5``: hold +0.052 ns at every corner in both modes after the repair round on the extracted layout; 1,659 hold cells, of which 47 record, 151 delay, 16 product and 3 zoom (``scripts/hold_cells.tcl``)
   * - R11
     - outline sized from synthesis with scan flops, 52.0% at the floorplan
   * - R12
     - every SRAM supply pin is crossed by a strap of its net; ``grid`` passes
   * - S3
     - ``two_phases`` passes
   * - C2
     - ``reset_apb`` and ``bist`` pass with a command right after the abort
   * - C5
     - the model self-check covers the saturation; the bench's zoom runs pass
   * - W1
     - global route of ``rc3`` and of ``clean5``: no overflow
   * - W2
     - ``make stage-slack`` on the routed ``clean4`` and ``clean5``: butterfly_2 0.948 and 2.747 ns, against -1.78 ns on ``r2`` before the corridor
   * - W3
     - ``scripts/check_floorplan.tcl`` in CI at a48c8a1: core 2310.24 x 1443.96 um, 53.0% at global placement, passes
   * - K1
     - ``clean7``: ``clkroot_record_capture_clk`` found no tap early enough and took the earliest net of the capture tree (tree step log); sign-off ``slack`` still passes on the renamed copy, hold +0.001 ns
   * - K2
     - ``clean7``: SRAM clock pins 0.32 to 0.48 ns ahead of the mean register arrival after the tree step, against 0.6 planned; hold met at every corner on the renamed copy
   * - K3
     - ``clean7``: hold in mode ``shift`` +0.001 ns at fast on the renamed copy; ``make scan-shift`` on the renamed netlist in ``runs/make_signoff.rst``
   * - K4
     - ``make clock-channels`` failed on the routed ``clean5`` (49 nets across a macro, 28 pins over) and passed on ``clean7``
   * - K5
     - ``clean8`` (record run): ``clocks`` passes at every corner, ``clk`` port skew 0.274 ns at slow against 0.5; ``make port-registers`` on its extracted round-after-routing database put the capture sample registers 0.27 to 0.29 ns after the mean, the worst of the 369 port registers
   * - K6
     - ``clean8``: hold met at every corner and mode (+0.045 ns); the hold cells that the lost SRAM lead costs were not counted separately
   * - K7
     - ``clean8``: the mean arrival moved from 3.911 ns after the gate taps to 3.937 ns on the extracted database, and every port register stayed inside the window; the flow still taps once
   * - K8
     - ``clean8``: the chain ends stay outside the port roots, and ``clocks`` passes
   * - M1
     - ``make eco-metal`` on the release base's sibling ``rel11`` matched ``eco/base.fingerprint`` and went on; on the trial layout ``t1`` it stopped at once (``the base is not the released one``), ``runs/eco_trial.rst``
   * - M2
     - the flop trial (``runs/eco_trial.rst``, Through a spare flop) put ``spare_52_flop`` on
       ``clknet_leaf_54_pclk`` (5 loads, 25.9 um away) and reset net ``net17579`` (5 loads,
       87.9 um away); sign-off ``electrical``, ``clocks`` and ``slack`` passed on its layout,
       the flop's clock arrived 7 ps before that of ``u_regs.apb_prdata[4]`` at slow, and its
       D input had +0.598 ns hold at slow and +0.200 ns at fast. ``tests/eco/net_with_room.tcl``
       refused a full leaf (8 loads) and a radius with no cell. The ``buf_4`` fallback was not
       exercised.
   * - M3
     - ``make base-layers`` compares every front-end, marker and boundary layer by the kit's layer table, all datatypes, and failed on a GDS with one cell moved (``runs/eco_trial.rst``)
   * - M4
     - ``make spare-distance`` runs on the base in ``make signoff``; the trial lists the two spares that it uses
   * - M5
     - no base target; the flop trial's timing was run: setup +0.504 ns at slow and hold
       +0.014 ns at fast, against +0.504 and +0.019 ns on the base. The 5 ps of hold went on
       the base's worst hold path, a scan hop in ``u_resampler`` far from the change, whose
       wires the router moved while it cleared the markers that its first pass finds on the
       reloaded base (191 nets rerouted). A fix near a 0.019 ns hold path can lose that margin
       in the same way, and sign-off of the changed layout finds it.
   * - G1
     - the ``bist`` run's core resets in a memory test with ``bist_en`` falling in the reset or
       just after it, then a capture and a search at once (``6060e41``): pass on the RTL; on a
       scratch ``bist_mux`` whose two flops without reset are clocked only while a flag that
       the reset clears is high, the run fails (all eight words of the next search wrong),
       where the bench of ``0900203`` passes
   * - G2
     - no 1.2 RTL yet; the split of exact and coarse gates stands in ``doc/power.rst``
   * - G3
     - slow-corner ``make clock-channels`` on every trial: ``t1`` 123 ps, ``t1c`` 130 ps,
       ``t1b`` 229 ps (9 over), ``t2`` 369 ps (27 over)
   * - G4
     - ``t1`` through global route after the removal: no crash, setup +0.050 ns, 588 hold
       buffers, one scan hold endpoint left at -0.120 ns for the repair after routing
   * - G5
     - projections of ``doc/power.rst`` recomputed with the two factors

Review of the release 1.2 bank gates
====================================

The bank gates of release 1.2 (``c8c8aa4``, with the table in ``doc/spec.rst``, Clocks and
scan) were reviewed against the requirements and the changed plan by working concrete cases:
a co-simulation of the seven changed modules against their 1.1.1 versions (0.4 to 3 million
cycles each, three seeds, core resets in mid-traffic, BIST enable changes, aborts and
back-to-back commands), which showed no output difference and caught eight wrong gate
enables, a flow run to the clock tree with ``make clock-channels``, ``make port-registers``,
``make power`` and the scan shift, and OpenSTA queries of the gate enables. Three faults were
found, not five.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - Two gated banks straddle ``u_fftd128``: 41 of the 64 read data registers behind
       ``u_fftd128.u_dout_gate`` and 65 of the 136 delay memory BIST group registers sit north
       of the macro, the rest in the delay channel or just past its open end. The tree builder
       moved each gate to the centre of all its sinks, inside the macro's shadow, and the mouth
       buffers that took the far leaves round the macro's end left 32 clock pins over 150 ps
       (384 ps at slow on ``u_bist_mux.fftd_bist_bm[7]``) and 5 tree nets across the macro.
     - high
     - ``flow/clock_roots.tcl``: a bank gate's registers up to 100 um beyond a channel's open
       end join that channel's root, a gate that a macro or channel edge separates from its
       loads moves beside them, and every gate is legalized and fixed before the tree step.
     - ``make clock-channels`` at slow on layout ``g2c`` at the tree step: 0 nets across a
       macro, worst 138 ps
   * - G7
     - The RTL of ``c8c8aa4`` draws 44.08 mW at the estimate of its tree step, 0.95 mW under
       the 45.0 mW goal before routing. The ``u_regs`` configuration registers (641 bits) stay
       on the free-running ``pclk`` although the gating tables name them, and draw 1.87 mW
       against 0.18 mW in ``t2c``. The tap pass reads only ``clk`` arrivals, so a ``pclk`` gate
       would have read its registers at 1e9 ns and moved to the earliest ``pclk`` net.
     - medium
     - ``u_regs.u_config_gate`` over the configuration, enabled by the registered write
       permission (``f6845bb``); the tap pass leaves gates that are not on ``clk`` alone.
     - ``make power`` on ``g2c`` at the tree step: 43.04 mW, APB registers 0.27 mW
   * - G8
     - The tree builder balances the free register tree against the deeper gated trees, so the
       mean ``clk`` register arrival rises (4.26 to 4.74 ns at slow from ``t1c``) and port
       registers with no root of their own ride the later tree: ``u_peak_sort.queue_mode``,
       alone in its 400 um square, read +0.481 ns against the 0.5 ns window, and the scan
       chain ends ``scan_out[0]`` and ``[1]`` +0.430 and +0.421 ns. Chain 6 ends on
       ``u_zoom1.dout[21]``, behind a bank gate.
     - medium
     - Not changed at first; sign-off of ``rel12b`` then failed on it (0.504 ns at the chain end
       ``u_zoom1.dout[19]``). ``3c12cc7``: the chain ends on ``scan_out`` count as port
       registers and every port register, a lone one too, gets a port root, so that it sets
       its gate's tap.
     - ``make port-registers`` (chain ends included) at the tree step: ``g2c`` -0.117 to
       +0.441 ns, ``g3`` -0.020 to +0.235 ns; not yet routed (``runs/power_release.rst``)

Review of the reset crossings and the end of a pass
===================================================

The reset crossing between the two domains changed: each side now learns of the other's
reset only through the synchronized alive flag, the APB side stages the core's status words
until ``busy`` falls, and the list copy and an abort exclude each other (``0640543``). The
change was reviewed against the requirements and the changed plan alone, edge by edge with
``clk`` at 8.696 ns and ``pclk`` at 20 ns, resets at any instant and synchronizer first
stages resolving either way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pass is aborted by ``bist_en`` and the core drains, to report result 2 at the end.
       ``presetn`` falls in the drain. The APB side drops the command, a ``COMMAND`` written
       after the reset waits for the core, and the drain's result 2 completes it. The core
       then runs that command, and the two sides stay one command apart.
     - high
     - An APB reset seen in the drain cancels its report, also in its last cycle
       (``6a78586``).
     - bench ``reset_apb``, part ``apb_reset_in_drain`` (fails on ``0640543``)
   * - R2
     - ``presetn`` falls with a capture a third written. The interface said that the record
       stays valid, so a pass after the reset would run on a part-written record.
     - high
     - None in the RTL: ``record_valid`` and ``replica_valid`` clear when their command
       starts. The interface now says so.
     - bench ``reset_apb`` (APB reset in a capture, ``record_valid`` 0 afterwards)
   * - R3
     - A pass completes and its words leave, then ``rst_n`` falls before the completion has
       crossed. The APB side shows result 6 although the words were sent.
     - medium
     - None possible, since the APB side learns of the completion after the words leave.
       Result 6 is defined in the interface as ending with a core reset, words of a pass
       that completed just before it perhaps sent.
     - text only
   * - R4
     - ``presetn`` rises a few ps before a ``pclk`` edge and its synchronizer's first stage
       resolves late. Each window after the release (``apb_pslverr`` and read data 0, then
       ``core_reset`` and refused ``COMMAND``) ends one edge later than the interface said,
       as does the eighth cycle for BIST requests after ``rst_n``.
     - medium
     - The interface gives the extra edge for each window.
     - not coverable in RTL simulation, which resolves no stage late
   * - R5
     - The configuration copy and the status staging read words that the other reset clears,
       without a synchronizer. With the first stage resolving late, the reset is seen exactly
       at the window's last edge (SETTLE's third edge, the edge at which ``busy`` falls), and
       is safe only if it wins there.
     - medium
     - The specification names both paths and the reset's priority at that edge, which the
       RTL has. ``scripts/reset_crossings.tsv`` lists both with their reason.
     - ``make reset-crossings``; the priority was read in the RTL, not simulated
   * - R6
     - ``rst_n`` falls and the alive flag's synchronizer resolves an edge before that of
       ``record_valid`` or ``waiting``. A ``STATUS`` read shows ``core_reset`` with
       ``record_valid`` still set.
     - low
     - ``record_valid``, ``replica_valid`` and ``waiting`` read 0 while ``core_reset`` is set.
     - not coverable in RTL simulation

Cases that were worked and did not fail: a toggle change made by a reset reaches its edge
detector at the fourth or fifth edge, after the alive flag at the second or third; ``presetn``
near a command toggle is swallowed, caught in SETTLE or aborts the command; every completion
after ``presetn`` falls lands inside the 160 ns reset; the fill counters after each reset;
the refusal of ``COMMAND`` after ``rst_n`` falls (by the fourth edge); the R1 fix inside the
drain; both resets released together; ``waiting`` and ``busy``; command acceptance within 10
``clk`` cycles.
