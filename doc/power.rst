=====
Power
=====

Release 1.1.1 (layout ``rel11e``) draws 80.80 mW on the testbench's workload run at the
typical corner, as sign-off computes it from the routed netlist, its extracted parasitics and
the activity of the whole run (134,073 ``clk`` cycles, 1,165,903 ns). Almost all of it is
clock: the clock network takes 38.54 mW and the registers 31.98 mW, nearly all of which is the
internal power of their clock pins. Combinational logic takes 6.84 mW and the SRAM macros
3.43 mW. This page says where that power goes and how release 1.2 will recover it. The
figures come from ``make power`` (``scripts/power/``) and the scratch trials of
``runs/power_trials.rst``, and the register-level facts from ``make power-gating``
(``runs/power_gating.rst``).

How the figures are made
========================

``scripts/power/cells.tcl`` puts every cell of a database in a unit of the specification and
a class. Named cells take the unit of their top-level instance (``u_fft``, ``u_fftd64`` and
``u_fftd128`` are the transform, ``u_rec0`` and ``u_rec1`` the capture, and so on).
Synthesis and repair leave most logic cells without a hierarchical name, so such a cell takes
the unit of the cells it drives, by majority, and failing that of the cells that drive it.
The clock network is traced from the ``clk`` and ``pclk`` ports through buffers and clock
gates to every register and macro clock pin. A tree cell or gate belongs to a unit when every
sink below it does, to ``shared`` when its sinks are in several units, and to ``none`` when it
has no sink at all. Tree cells are sorted into kinds by the names the tree builder and our
clock scripts give them.

The whole-run tables below split sign-off's own instance table (``power/instances.tsv``), so
their total is sign-off's ``power_mw`` exactly. For the phases we need the activity of each
phase, which sign-off does not give. ``scripts/power/activity`` therefore runs the workload on
the same netlist in Verilator, with a counter on every net (``probe.py``) that samples all nets
50 ps after each edge of ``clk``, ``pclk`` and ``rst_n``. Each cycle belongs to the phase that
``u_seq.state`` and ``u_seq.mode`` hold after its rising edge: ``capture``, ``replica`` (intake
and frame), ``search`` and ``zoom`` (each pass with its list copy), ``idle`` (idle, settle
and drain) and ``reset``. The peak sort works inside each pass, so the zoom phase holds the
zoom and its sort, and the search phase the search and its sort. OpenSTA then computes the
power of each phase with sign-off's parasitics and the typical Liberty (``phase_power.tcl``).

Taken as one window, that activity gives 80.659 mW on ``rel11e``, 0.17% below sign-off's
80.798 mW, with the clock network within 0.001 mW. The phases, each with its own duties, put
2.3 mW more into the SRAM macros than the window does. Their clock energy in the
kit's Liberty depends on a ``when`` condition over the enables, whose probability OpenSTA
takes from the pins' duties, and that probability is not linear in the duties. The phase
tables therefore scale each phase's macro power by 0.597, so that the phases rebuild the
window. Registers lose 0.36 mW (0.45%) the same way and are not scaled.

Where the power goes
====================

By unit and class
-----------------

.. list-table:: Power of ``rel11e`` on the whole workload run, mW (sign-off's instance table)
   :header-rows: 1

   * - unit
     - clock tree
     - gates
     - registers
     - logic
     - macros
     - total
   * - transform
     - 5.90
     - 0.00
     - 11.43
     - 4.23
     - 2.64
     - 24.19
   * - peak sort
     - 5.39
     - 0.00
     - 5.71
     - 0.59
     - 0.00
     - 11.68
   * - tree shared by several units
     - 10.69
     - 0.01
     -
     -
     -
     - 10.70
   * - BIST
     - 3.20
     - 0.00
     - 4.34
     - 0.09
     - 0.00
     - 7.62
   * - resampler
     - 3.17
     - 0.01
     - 2.63
     - 0.67
     - 0.00
     - 6.48
   * - code multiply
     - 0.89
     - 0.00
     - 2.19
     - 1.01
     - 0.77
     - 4.87
   * - tree cells with no sink
     - 4.02
     -
     -
     -
     -
     - 4.02
   * - sequencer
     - 1.52
     - 0.00
     - 2.09
     - 0.03
     - 0.00
     - 3.63
   * - capture
     - 1.56
     - 0.01
     - 0.96
     - 0.05
     - 0.02
     - 2.59
   * - APB registers
     - 1.08
     - 0.00
     - 1.37
     - 0.02
     - 0.00
     - 2.47
   * - zoom
     - 1.07
     - 0.00
     - 1.16
     - 0.16
     - 0.00
     - 2.39
   * - crossings
     - 0.03
     - 0.00
     - 0.13
     - 0.00
     - 0.00
     - 0.15
   * - total
     - 38.51
     - 0.03
     - 31.98
     - 6.84
     - 3.43
     - 80.80

The 9,102 clocked registers draw 3.5 uW each on average over the run. A flop clocked at every
edge draws more: the 862 flops of the BIST multiplexer, which never change in this run, draw
5.0 uW each, and those of the peak sort 4.7 uW. The peak sort (1,205 flops in the layout, of
1,216 bits in the RTL), the BIST multiplexer and most of the sequencer run on the free-running
``clk`` and draw the same in every cycle, busy or not.

The clock network
-----------------

.. list-table:: Clock network of ``rel11e`` by kind (whole run, mW)
   :header-rows: 1

   * - kind
     - cells
     - cells used
     - power
   * - tree buffers (``clkbuf_*``)
     - 843
     - ``buf_16``
     - 15.83
   * - leaf buffers (``clkbuf_leaf_*``)
     - 1,149
     - ``buf_16``
     - 15.53
   * - balancing delay buffers (``delaybuf_*``)
     - 190
     - ``buf_16``
     - 3.74
   * - buffers of the clock net repair (``wire*``, ``max_length*``)
     - 94
     - 65 ``buf_8``, 24 ``buf_16``, 5 smaller
     - 1.62
   * - dummy loads of the tree builder (``clkload*``)
     - 523
     - ``inv_1`` to ``inv_16``, ``buf_8``, ``buf_16``
     - 1.20
   * - channel mouth buffers
     - 8
     - ``buf_16``
     - 0.21
   * - channel roots
     - 9
     - ``buf_16``
     - 0.14
   * - port roots
     - 7
     - ``buf_16``
     - 0.11
   * - SRAM clock buffers
     - 8
     - ``buf_8``
     - 0.08
   * - register tree roots
     - 6
     - ``buf_16``
     - 0.06
   * - clock gates
     - 6
     - ``slgcp_1``
     - 0.03

The tree builder was given no buffer list, so it built the whole tree of ``buf_16``. A leaf
buffer drives 7.2 flops on average, about 37 fF with its wire, which a ``buf_4`` drives well.
The ``buf_16`` input alone is 17 fF, so the tree nets carry 37.4 pF of buffer pins against
26.9 pF of register clock pins, and the 2,322 clock nets switch 71.3 pF of pins and 42.5 pF
of wire at every edge they pass. A ``clk`` register sits 25 to 34 buffers from the port: 18
balancing delay buffers in front of the register tree root, which match the register tree to
the macro tree, and then up to 14 more, often two to four buffers in a row on one level of
the tree where a branch is long.

108 of the delay buffers, 22 repair buffers, 8 tree buffers, 5 leaf buffers and 7 mouth
buffers drive no sink at all (4.02 mW, kind ``none`` above). They are the macro tree's
balancing chains, left without loads when each SRAM clock buffer moved to its early tap.
``runs/clock_tree.rst`` (``tree3``) records why they were kept: removing them before the
next repair made ``repair_design`` crash. The 523 dummy loads drive nothing by design.

By phase of the run
-------------------

.. list-table:: Power of ``rel11e`` by phase (own activity, macros scaled)
   :header-rows: 1

   * - phase
     - share of the run
     - power, mW
     - of which clock tree and registers
     - energy, nJ
   * - capture
     - 48.2%
     - 44.26
     - 44.09
     - 24,885
   * - search
     - 25.1%
     - 111.50
     - 91.57
     - 32,576
   * - zoom
     - 25.5%
     - 118.53
     - 98.77
     - 35,284
   * - replica load
     - 0.6%
     - 82.19
     - 75.13
     - 621
   * - idle
     - 0.5%
     - 41.68
     - 41.47
     - 252
   * - reset
     - 0.02%
     - 40.55
     - 40.53
     - 10

Half the run is the capture of the record, and there the block draws 44 mW to do almost
nothing: the capture unit itself takes 4.2 mW. The rest is the free-running clock domain,
which no gate stops: peak sort 11.4 mW, BIST multiplexer 7.5 mW, the tree shared by several
units 9.4 mW, tree cells with no sink 3.4 mW, sequencer 3.8 mW and APB registers 2.5 mW. The
same 38 mW is paid again in every other phase. A pass adds the transform (45 mW), resampler
(12.6 mW) and code multiply (8.8 mW), and the zoom pass the zoom unit (7.7 mW).

Gating
------

Each unit gate is closed in every phase that does not use its unit (``runs/power_gating.rst``).
The capture gate passes 100% of the capture edges and none of the others, the pass gate all
search and zoom edges, the transform gate all replica, search and zoom edges, the zoom gate
all zoom edges, and the replica gate all replica edges. In idle cycles they are open for the
settle cycles and the three-cycle tail of each command (0.6% to 2.6%). The unit gates save
little on this run because they already do what they can. What costs the power is what sits
outside them, and the clock pins that they do open at edges where nothing changes.

Of 780.7 million flop-edges (bits times the edges that reach them), 550.3 million (70.5%)
leave the flop unchanged. On the free-running ``clk`` 96% are unchanged, and in the capture
phase 99.5%. Behind the pass gate 81% are unchanged, the time between the resampler's blocks,
and behind the zoom gate 95%, since the zoom reader works only after block 63. Only the
transform and code multiply, behind the transform gate, change at most of their edges (88%
and 82%). ``u_bist_mux`` (862 bits) never changes in a functional run. ``u_peak_sort`` (1,216
bits) is quiet at every capture edge, and its sorted list and queue change only on an insert
or a copy. The APB configuration registers change at 106 of 58,295 ``pclk`` edges. For every
large bank but the rotator, the RTL enable or a named signal behind it is low at 99.6% to 100%
of its unchanged edges and never low at a change, so that enable can be its clock gate.

Release 1.2 plan
================

Release 1.2 keeps the workload run and its window, which drive the design exactly as in
release 1.1.1 (the testbench gained checks in other runs and passive prints in this one), so
its figures compare with the ones above. It recovers power in two steps: a clock tree of smaller
buffers with nothing hanging on it, and clock gates over the register banks that share an
enable. Both were tried on scratch builds to the clock tree (``runs/power_trials.rst``), with
the power computed by ``make power`` at the placement estimate. Each trial is compared with the
same estimate of ``rel11e``'s own clock tree database, which gives 81.31 mW (sign-off 80.80).
The projections scale a trial's clock network by sign-off over that estimate for the clock
network (38.54 over 39.40, 0.9783) and the rest by the same ratio for the rest (42.26 over
41.91, 1.0082).

.. list-table:: Trials at the clock tree step, placement estimate, and projections
   :header-rows: 1

   * -
     - ``rel11e``
     - ``t1``
     - ``t1b``
     - ``t1c``
     - ``t2``
   * - change
     - release flow
     - tree of ``buf_8``, no dummy loads, dead tree cells removed
     - as ``t1``, tree of ``buf_4``
     - as ``t1``, ``buf_8`` tree and ``buf_4`` leaves
     - ``t1`` with a clock gate over each set of four or more flop bits that share an enable
   * - power, mW
     - 81.31
     - 63.74
     - 57.35
     - 60.41
     - 41.45
   * - clock network, mW
     - 39.40
     - 21.87
     - 15.46
     - 18.65
     - 14.36
   * - capture phase, mW
     - 44.82
     - 32.28
     - 27.81
     - 30.50
     - 9.07
   * - projected ``power_mw``
     - 80.80
     - 63.6
     - 57.4
     - 60.3
     - 41.4
   * - projected ``clock_power_mw``
     - 38.54
     - 21.4
     - 15.1
     - 18.2
     - 14.0
   * - worst setup slack after the tree step, ns
     - +0.06
     - +0.05
     - -0.04
     - +0.04
     - -0.00
   * - worst hold slack after the tree step, ns
     - -0.02
     - -0.05
     - -0.20
     - -0.27
     - -0.12
   * - hold buffers inserted in the tree step
     - 1,218
     - 1,370
     - 840
     - 1,358
     - 1,680
   * - cell area, utilization
     - 1.999 mm2, 60%
     - 1.942 mm2, 58%
     - 1.939 mm2, 58%
     - 1.931 mm2, 58%
     - 1.901 mm2, 57%
   * - worst register clock pin slew, typical
     - 98 ps
     - 89 ps
     - 154 ps (1 pin over 150)
     - 90 ps
     - 358 ps (27 pins over 150)
   * - worst register clock pin slew, slow
     - 112 ps
     - 123 ps
     - 229 ps (9 pins over 150)
     - 130 ps
     - 369 ps (27 pins over 150)
   * - mean ``clk`` register arrival, slow
     - 4.02 ns
     - 4.07 ns
     - 5.42 ns
     - 4.26 ns
     - 5.18 ns
   * - port registers against the mean
     - -0.00 to +0.11 ns
     - +0.06 to +0.35 ns
     - -0.10 to +0.38 ns
     - -0.22 to +0.31 ns
     - -1.26 to +0.24 ns

Step 1: the clock tree
----------------------

The tree builder gets a buffer list of ``buf_2``, ``buf_4`` and ``buf_8`` (it then uses
``buf_8`` throughout) and ``-dont_use_dummy_load``, and after the last repair of the clock
tree step every clock buffer whose output drives nothing is removed, repeatedly, so that whole
dead chains go. Trial ``t1`` removed 159 such cells. The design area falls by 58,000 um2,
the channels keep their slews, and the port registers stay inside the 0.5 ns window. The clock network falls from 39.4 to 21.9 mW and the whole run from
81.3 to 63.7 mW. The removal comes after the tree step's own repairs, but the global route and
the ECO stage repair again, and in ``tree3`` it was a repair after the removal that crashed.
After the tree step's repairs, setup is 0.01 ns and hold 0.03 ns worse than in the release
flow, with 152 more hold buffers. ``t1`` went on through global route without a crash, with
setup as in the release flow (+0.050 ns with the stage targets), 94 more hold buffers (588),
and one scan input of ``u_fft.u_delay2`` left 0.12 ns short of hold, which the repair after
routing has still to take.

With ``buf_4`` alone (``t1b``) the network falls further, to 15.5 mW, but the register clock
arrives 1.4 ns later, hold at the tree step is 0.20 ns short, and nine clock pins exceed the
150 ps that ``make clock-channels`` holds them to at the slow corner (229 ps at worst). The
slew is set by the leaf driver, and ``t1c`` keeps ``buf_8`` above ``buf_4`` leaves
(``-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``). Its slews stay at 90 ps
typical and 130 ps slow, its port registers inside the window, and the clock network falls
to 18.7 mW (60.4 mW in all). Its cost is hold: the tree step ends 0.27 ns short after the dead
cells go, against 0.11 ns before, since the removed loads had slowed some branches that the
hold repair had balanced. We plan on ``t1`` for the tree and hold figures, take ``t1c`` as the
likely form of step 1 once the hold repair runs after the removal, and ``t1b`` as a bound.

Step 2: clock gates over register banks
---------------------------------------

Trial ``t2`` let Yosys turn every set of four or more flop bits with a shared enable into a
clock gate (157 new ``sg13g2_slgcp_1`` cells), on ``t1``'s tree. The enable multiplexers go,
so the area falls by another 40,000 um2. The run falls from 63.7 to 41.4 mW, and the capture
phase from 32.3 to 9.1 mW: the BIST multiplexer, the peak sort's list and queue, the
configuration registers and the SRAM wrapper read registers stop when they have nothing to
take. This is the step with the largest gain, and the trial also shows its costs:

* Equivalence. A synthesis-made gate changes the registers' structure against the RTL, and
  sign-off's equivalence check compares the netlist with the RTL. Release 1.2 therefore writes
  the gates in the RTL, as ``clock_gate`` instances like the six unit gates, on the banks that
  the gating tables name with their enables.
* Exact and coarse gates. A gate is exact when its enable is the bank's whole RTL enable: the
  bank is then written without the enable, its multiplexers go, and a mutant that raises the
  enable changes the bank, so a test can catch it. A gate is coarse when its enable only
  covers the bank's own enables, such as the peak sort's list on ``insert``, where each entry
  still chooses between holding and loading. A coarse gate keeps the multiplexers, so it saves
  no area, and a mutant that raises its enable changes no output. Sign-off replaces such a
  mutant only when its proof finishes. Each coarse gate therefore gets a property, checked
  formally, that the bank never changes at an edge where its enable is low. Only exact gates
  count towards the area that ``t2`` saved (40,000 um2).
* BIST. The BIST edge registers are port registers, and two ``bist_mux`` flops have no
  asynchronous reset and need ``clk`` edges while the core is in reset, so that the macros
  leave the memory test two cycles after ``rst_n`` falls. A gate whose enable the reset clears
  would stop them, and the macros would stay in the test through the reset and after it.
  These registers stay on the free-running ``clk`` (about 210 bits, 1 mW today). Any other
  ``bist_mux`` gate takes its enable from registered state and is held open while
  ``core_rst_n`` is asserted. The workload never changes a ``bist_mux`` register, so it
  cannot support any enable there, and the memory test runs of the testbench must do that.
* Scan. ``t2`` tied the new gates' test enables low. In the RTL each gate's test enable is
  ``scan_en``, as for the unit gates, so the scan shift still reaches every flop.
* Clock slew. A ``slgcp_1`` that drives its bank directly gives up to 369 ps at the pins at
  the slow corner. Each new gate must drive a sub-tree of its own, which the tree builder does
  for the unit gates today.
* Port register arrival. With 163 gates the mean register arrival rose by 1.1 ns and one port
  register ended 1.26 ns early, outside the 0.5 ns window. The tap pass of
  ``flow/clock_taps.tcl`` moves each of the six unit gates to the tap that brings its
  registers to the block's mean. It must do the same for every new gate, and no port register
  sits behind a bank gate.
* Hold. 1,680 hold buffers at the tree step against 1,218, and -0.12 ns left before routing.
* Mutants. Each new enable adds control logic in which sign-off draws mutants. A mutant that
  only opens a gate more often changes no output, and sign-off replaces it when its proof
  shows that, but one it cannot decide stays a survivor, as the 1.0 survivors did.

Projection
----------

.. list-table:: Projected release 1.2 on the workload run, typical corner
   :header-rows: 1

   * - figure
     - release 1.1.1 (sign-off)
     - step 1 (``t1``)
     - step 1 with ``buf_4`` leaves (``t1c``)
     - steps 1 and 2 (``t2``)
     - steps 1 with ``buf_4`` leaves and 2 (``t2c``)
   * - ``power_mw``
     - 80.80
     - 63.6
     - 60.3
     - 41.4
     - 39.7
   * - ``clock_power_mw``
     - 38.54
     - 21.4
     - 18.2
     - 14.0
     - 12.4

The routed figures will differ from these by how much routing adds, which the scaling from
``rel11e`` assumes to be the same in every trial. RTL gates chosen from the tables cover fewer
banks than Yosys found in ``t2``, and reach a few more. The BIST registers that stay on the
free-running clock add about 1 mW against ``t2``, and the coarse gates keep their
multiplexers. ``t2c`` repeats ``t2`` on ``t1c``'s tree (39.74 mW at the estimate, 12.67 mW of
clock network, setup -0.05 ns and hold -0.12 ns after the tree step, 1,766 hold buffers,
57% utilization), with the same gate slews and port register as ``t2``. We take about 41 mW
and 13 mW as the target for release 1.2, and ``t1b``'s smaller tree (57.4 mW with step 1
alone) as a bound that would need leaf drivers of its own.

What the plan leaves out
------------------------

* SRAM clock pins behind their unit's gate. The macros draw 0.015 mW in the capture phase and
  less when idle, because their clock energy falls sharply with the macro enable low. Moving
  their clock pins behind a gate would save almost nothing and would take away the 0.6 ns
  early tap that covers their input hold.
* Unit gates that close inside a phase, such as the transform gate in the 315 cycles of
  replica intake (0.23% of the run) or a gate of its own for the zoom reader. The bank gates of
  step 2 stop the same registers.
* The balancing delay chain of 18 ``buf_16`` in front of the register tree (0.36 mW). It sets
  the register tree's insertion delay against the macro tree, and the port and SRAM clock
  taps are all measured from it.
* Combinational logic (6.8 mW, 13 mW in a pass), such as operand isolation in front of the
  multipliers. It is small against the clock, and sign-off's activity has no glitches, so a
  change there would not show in its figure.
* Leakage (0.02 mW), supply voltage and clock frequency, which the requirements fix.

Release 1.2 as built
====================

Release 1.2 carries out both steps of the plan on the full block.

The clock tree (step 1) is built from a buffer list, ``buf_8`` above the leaves and ``buf_4``
at the leaves (``CLOCK_LEAF_BUFFER`` in ``flow/config.mk``), with ``-dont_use_dummy_load``.
After the tree step's own repairs ``flow/cts.tcl`` removes every clock buffer or inverter
whose output drives nothing, repeatedly, then repairs hold again and legalizes, and it stops
if any such cell is left. On layout ``g2c`` the removal took 207 cells, and the hold repair
after it inserted 103 buffers.

The bank gates (step 2) are 26 ``clock_gate`` instances in the RTL, listed with their enables
in ``doc/spec.rst`` (Clocks and scan): 21 exact gates and 5 coarse gates (the peak sort's
list, the sequencer's accumulators and base registers, the zoom holds and the APB
configuration). Each gate's test enable is ``scan_en``, and each is held open while its reset
is asserted. The BIST edge registers, the two BIST flops without reset and the ``clk`` port
registers (the candidate words and the queue's count, tag and mode among them) stay on the
free-running clock. ``make gate-check`` runs every testbench run with a monitor on each gate,
once with the gates as built and once with the coarse gates held open, and ``make gate-proof``
proves that each coarse bank holds at every edge where its gate is closed
(``runs/check_scripts.rst``).

Three flow changes came with the gates, each from a layout that failed
(``runs/power_release.rst``). The tree builder moved a gate to the centre of all its sinks,
and a bank split by a macro then hung its far leaves on mouth buffers round the macro's end
(32 clock pins over 150 ps on ``g1``). ``flow/clock_roots.tcl`` now gives a bank gate's
registers just past a channel's open end to that channel's root, moves a gate that a macro or
channel edge separates from its loads beside them, and fixes every gate before the tree step.
The tap pass of ``flow/clock_taps.tcl`` names every gate and leaves the ``pclk`` gate alone,
since it reads only ``clk`` arrivals. The round after routing moves a spare input whose tie net
still extracts in pieces after one reroute to another tie net of its cluster, since rerouting
the same net gave the same pieces on ``g2`` and ``g2c``.

Leaves of ``buf_4`` or ``buf_8``
--------------------------------

Both forms ran with the bank gates to the round after routing (``g2`` with ``buf_8`` leaves,
``g2c`` with ``buf_4``). At the tree step ``g2c`` draws 43.04 mW at the estimate against
44.75 mW, with 12.99 mW of clock network against 14.62, and both keep every clock pin within
150 ps at slow (138 ps) and the port registers within the window (-0.045 to +0.285 ns and
-0.058 to +0.226 ns). Both ended global routing without overflow and their detailed routing
without markers. ``buf_8`` leaves leave only 0.25 mW, 0.6%, below the 45.0 mW goal before the
round after routing adds its hold cells, so the release uses ``buf_4`` leaves.

By phase, ``g2c`` at the estimate draws 11.4 mW in the capture (44.3 mW in ``rel11e``), 69.8 mW
in a search pass (111.5) and 74.0 mW in a zoom pass (118.5). The capture phase is now mostly
the free clock tree that remains (7.1 mW) and the port, BIST edge and sequencer registers
(4.1 mW). The passes are mostly the transform's own datapath, which changes at 88% of its
edges and was never a gating candidate.

Sign-off figures of the first release run
-----------------------------------------

The first release run of 1.2 (layout ``rel12b``, commit ``10ef1f1``, ``runs/release.rst``)
draws 42.93 mW on the whole workload run at typical, 12.54 mW of it in the clock network, as
sign-off's ``power`` reports it. ``make power`` on its sign-off output splits sign-off's own
instance table below (``runs/power/rel12b/``), and its own activity taken as one window gives
42.72 mW, 0.5% under sign-off's figure.

.. list-table:: Power by unit on the whole workload run, mW (sign-off's instance tables)
   :header-rows: 1

   * - unit
     - ``rel11e`` (1.1.1)
     - ``rel12b`` (1.2 candidate)
   * - transform
     - 24.19
     - 20.69
   * - resampler
     - 6.48
     - 4.73
   * - code multiply
     - 4.87
     - 4.27
   * - tree shared by several units
     - 10.70
     - 4.14
   * - peak sort
     - 11.68
     - 2.92
   * - BIST
     - 7.62
     - 2.47
   * - zoom
     - 2.39
     - 1.41
   * - sequencer
     - 3.63
     - 1.12
   * - capture
     - 2.59
     - 0.77
   * - APB registers
     - 2.47
     - 0.26
   * - crossings
     - 0.15
     - 0.16
   * - tree cells with no sink
     - 4.02
     - 0.00
   * - total
     - 80.80
     - 42.93

The clock network of ``rel12b`` is 1,243 ``buf_8`` tree buffers (5.26 mW), 930 ``buf_4`` leaf
buffers (3.48 mW), 288 balancing delay buffers of ``buf_8`` (2.56 mW), 90 buffers of the clock
net repair (0.81 mW), the roots and mouth buffers (0.23 mW), the SRAM clock buffers (0.08 mW)
and 32 clock gates (0.08 mW). The delay buffers are now the largest single kind left that does
no switching work: the tree builder balances the free register tree against the deeper gated
trees with them, and the mean ``clk`` register arrival is 5.15 ns at slow against 4.02 ns in
``rel11e``. A trial without that balancing (``g2d``, ``runs/power_release.rst``) broke hold.

By phase (own activity, macros scaled), ``rel12b`` draws 11.1 mW in the capture (44.3 mW in
``rel11e``), 11.0 mW idle (41.7), 69.5 mW in a search pass (111.5) and 73.6 mW in a zoom pass
(118.5). In a pass the transform's datapath now takes most of the power, and its registers
change at most of their edges.
