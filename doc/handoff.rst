======================
e5_acq hand-off note
======================

This note goes with the views of ``e5_acq`` handed to chip integration. It gives the fixed
latency from the sample-record read to the product-buffer write, the control registers that
placed timing could have called to be cloned, the netlist that the equivalence checks cover,
and how a metal-only change of the release is made. Placement, supplies, clocks, resets,
test, power and the spare cells are in ``integration.rst``.

The views are those of release 1.1, layout ``rel11d``: ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` in a clean clone of commit 20a9be0 ended in ``SIGNOFF PASS`` with the
project's own checks passing, and ``make views`` wrote the views from the same database
(``runs/views.rst``). Release 1.1 replaces release 1.0 (layout ``clean9``). Tables that name
``rel11`` come from the first 1.1 release run (commit 822d79d), whose placement, base layers
and sign-off figures ``rel11d`` repeats; only the wires of net ``spare_134_low`` and its
neighbours differ. Release 1.1.1 (layout ``rel11e``, commit b56e86d) rebuilt ``rel11d`` byte for
byte with two more project checks, and ``make views`` on it wrote the same LEF, netlist and
Liberty views.

Views
=====

``make views`` writes the views of the routed layout into ``build/views``.

.. list-table:: Hand-off views (layout rel11)
   :header-rows: 1

   * - file
     - content
   * - ``e5_acq.gds``
     - layout, SRAM macros merged in
   * - ``e5_acq.lef``
     - abstract with pins, TopMetal1 supply straps and obstructions on Metal1 to TopMetal1
   * - ``e5_acq.v``
     - netlist of the final database with the antenna diodes, without fill and tap cells
   * - ``e5_acq_slow_1p08V_125C.lib``, ``e5_acq_fast_1p32V_m40C.lib``
     - timing models, each written in a session with only its own corner loaded, from
       ``func.sdc`` without the input driving cell
   * - ``e5_acq.spef``, ``e5_acq_slow_1p08V_125C.spef``, ``e5_acq_fast_1p32V_m40C.spef``
     - the final extraction (OpenRCX, nominal) and its copies with the capacitance of each
       corner (1.12 and 0.88), as sign-off scales it
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the functional and scan shift modes

``make views-check`` reads the views back as chip integration would and fails on any miss.
On ``rel11d`` every step passed (``runs/views.rst``). On ``rel11`` it had failed with one miss in
each flat timing session, on net ``spare_134_low``.

Fixed latency
=============

The latency from the record read of a block's first word to the product-buffer write of
its first product is 294 ``clk`` cycles, against the limit of 296. It includes the
transform's 255 cycles of feedback delay. The sequencer's block time tags fix it, so it does
not depend on the block, the code Doppler or the data. The event times and the register
budget behind it are in ``spec.rst`` (Schedules and latency).

The sequencer measures the latency of every block from the two events themselves and keeps
the least and the largest value of the last pass in ``LATENCY``. After every pass the
testbench reads ``LATENCY`` and ``BLOCK_CYCLES`` and fails unless the least and the largest
value are both 294 and the block interval is 512 cycles. The ``workload`` run prints the
result as ``FIGURE latency_cycles 294`` and ``FIGURE block_cycles 512``.

.. list-table:: Latency in the testbench (layout rel11, sign-off ``bench`` and ``gatesim``)
   :header-rows: 1

   * - runs
     - design
     - passes checked
     - ``LATENCY`` least and largest
     - ``BLOCK_CYCLES``
   * - ``workload`` (seed 1)
     - RTL
     - 2 (search and zoom)
     - 294 and 294
     - 512
   * - the eleven runs with a pass (all but ``apb``)
     - RTL
     - 22
     - 294 and 294 in each pass
     - 512
   * - every run, from three random starts and from all ones
     - synthesized and final netlists
     - as on the RTL
     - 294 and 294 in each pass
     - 512

To run it again from the project's root::

   signoff run signoff/e5_acq.toml --only bench

This runs all twelve runs on the RTL (62 s in the sign-off run of ``rel11``). The figures
are in ``build/signoff/e5_acq/report.json`` (``bench_latency_cycles``,
``bench_min_latency_cycles`` and ``bench_max_latency_cycles``), and the log of the workload
run is ``build/signoff/e5_acq/bench/run.test=workload,seed=1.log``. ``--only gatesim`` repeats the
runs on the synthesized and the final netlist of ``build/flow``.

After routing, the worst setup slack of the arithmetic stages on this path spreads over
1.212 ns, from butterfly_2 at 2.264 ns to butterfly_6 at 3.476 ns, within the limit of 1.3 ns.
That is ``make stage-slack`` on sign-off's slow extraction of the released layout, rebuilt
from ``b56e86d`` with every sign-off timing figure equal (``runs/stage_slack.rst``).

Cloned registers
================

No register is cloned. The transform keeps its controls local: each butterfly stage has its
own position counter, the two delay stages have their own write/read phase, the frame kind
travels with the data, and each NCO has one phase register. ``make control-fanout`` reads
the fan-out tree of each of these registers on the placed database and after the clock tree
(``scripts/control_fanout.tcl``), with its worst setup slack, its repeater delay and, for the
two BIST registers that reach all eight macros, the spread of their arrivals at the macros.
A clone is called for only where a large tree sits on a path within 0.5 ns of the design's
worst slack, or where the macro arrivals spread near it. On ``rel11`` no line of the report
calls for one (``27 other registers surveyed, 0 call for a clone`` and ``PASS control fanout``
for both databases, in the sign-off run). The registers nearest to a clone, after the tree,
where the design's worst slack is -0.077 ns:

.. list-table:: Control registers nearest to a clone (layout rel11, ``4_cts.odb``, slow corner)
   :header-rows: 1

   * - register
     - sinks
     - slack after the tree, ns
     - repeater share of the path
     - reason for no clone
   * - ``u_fft.u_twiddle1.position``
     - 5
     - 0.186
     - 0%
     - the path is the table lookup, no tree
   * - ``u_fft.u_twiddle2.position``
     - 5
     - 0.043
     - 0%
     - the path is the table lookup, no tree
   * - ``u_fft.u_twiddle3.position``
     - 5
     - 0.370
     - 0%
     - the path is the table lookup, no tree
   * - ``u_fft.conjugate_last``
     - 28
     - 0.112
     - 16%
     - the path is the stage 8 halving add
   * - ``u_resampler.phase``
     - 126
     - 0.450
     - 5%
     - the path is the sine table lookup, with 0.270 ns of tree
   * - ``u_fft.u_delay2.phase``
     - 199
     - 2.529
     - 77%
     - large tree, but 2.5 ns of slack
   * - ``u_bist_mux.mode``
     - 20
     - 2.486, 3.163 at the macro pins
     - 17%
     - macro arrivals spread 2.3 ns with 2.5 ns of slack

These slacks are read with the SDC that the flow wrote beside ``4_cts.odb``. It gives the
arithmetic stage registers 2.711 ns of setup uncertainty during repair, so the first five
slacks read low there. The reading of the same database with ``constraints/func.sdc``, which
``runs/control_fanout.rst`` gives for ``clean5``, was not repeated on ``rel11``. The full
table is in ``runs/control_fanout.rst``, and ``make signoff`` repeats the report
(``make control-fanout``).

Equivalence
===========

Equivalence must pass on the netlist that this note describes. For ``rel11d`` that is the
netlist of ``6_final.odb`` of the sign-off run described above, from which ``e5_acq.v`` was
written. Sign-off's ``equiv`` check passed and proved it equal to the synthesized netlist (170
of 170 outputs, the next state, clock, edge, reset and set of 9,102 of 9,102 registers, and
1,898 of 1,898 macro inputs). Its ``rtl`` check passed and proved it equal to the RTL (170
outputs, 9,473 register next states, the clocks and resets of 9,206 registers, and 1,898
macro inputs). Both compare with ``scan_en`` and ``test_mode`` at 0 and leave the scan
outputs out.

Sign-off compared its own export of that database, and ``e5_acq.v`` was written from the same
``6_final.odb``.

A netlist changed after ``rel11d``, by a clone or an ECO, needs both checks again
before it is handed over::

   signoff run signoff/e5_acq.toml --only equiv,rtl

Metal-only changes
==================

A fix after the base layers have gone to the mask shop is made in metal alone. The base keeps
spare-cell clusters and a tie cell for each bit of the metal revision field in ``ID[3:0]``
(specification, Spare cells and metal fixes), and a change rewires those cells and the
gates around them.
The frozen RTL and flow scripts stay as they are, so ``make`` still rebuilds the base, and
the change lives in ``eco/`` as two committed files of one name:

.. list-table:: Files of a metal-only change ``eco/NAME``
   :header-rows: 1

   * - file
     - content
   * - ``eco/NAME.tcl``
     - change list, a Tcl script of pin reconnections on the routed base
   * - ``eco/NAME.patch``
     - the same change in the RTL (and the testbench, where it reads the changed bits), for
       ``patch -p1`` on a copy of the sources

The change list is sourced by ``flow/eco_metal.tcl``, which gives it these procedures. It
finds its cells and nets by query, so that it reads the same on any rebuild of the base.

.. list-table:: Procedures of a change list
   :header-rows: 1

   * - procedure
     - effect
   * - ``eco_loads NET``
     - the input pins on a net, as cell and pin names
   * - ``eco_net_of CELL PIN``
     - the name of the net on a pin
   * - ``eco_spare KIND CELL``
     - the free ``spare_<k>_KIND`` nearest to a cell, with its output open and its inputs still
       on the cluster's tie nets (``spare_<k>_low``, ``spare_<k>_low_gate``, ``spare_<k>_low_flop``)
   * - ``eco_connect CELL PIN NET``
     - moves a pin onto a net, which is created if it does not exist
   * - ``eco_disconnect CELL PIN``
     - leaves a pin open
   * - ``eco_net_with_room PIN CELLS CELL RADIUS``
     - among the nets on ``PIN`` of the cells matching ``CELLS`` within ``RADIUS`` um of
       ``CELL``, the one with the fewest loads (the nearest on a tie); it stops if even that one
       has eight, the library's fanout limit

A spare flop brought into use needs a clock and a reset. The clock tree fills its leaves up
to eight sinks and the reset buffers their nets likewise, so a ninth load on a full net
breaks the fanout limit. The change list takes the clock from a leaf of the same clock
with room left, near the flop, and the reset from a net of the same reset domain with room
left (``eco_net_with_room CLK {u_regs.*} FLOP 100`` and the same for ``RESET_B`` in
``eco/trial_flop.tcl``). Where no net within reach has room, a spare ``buf_4`` on a net
with room can carry the flop; the trials did not need it. The flop's ``SCE`` and ``SCD``
stay on the cluster's tie net, so it joins no scan chain, and the sign-off of the change
(``frozen`` with its ``except`` for spare flops, ``clocks``, ``electrical`` and ``slack``)
judges the new sink.

Nothing else in the database may change. ``flow/eco_metal.tcl`` compares every cell's name,
master, place and orientation after the change list and again after routing, fill, taps
and antenna diodes included, and fails on any difference. It also fails when a touched net
gets no route guides, on an unrouted net and on an antenna violation, because a diode would
be a new cell.

Rebuilding a metal-only release
-------------------------------

From a clean checkout of the release commit, with ``NAME`` the change::

   make final
   make eco-metal CHANGES=eco/NAME.tcl
   make eco-synth CHANGES=eco/NAME.tcl
   make eco-signoff CHANGES=eco/NAME.tcl

``make eco CHANGES=eco/NAME.tcl`` runs the last three in that order.

``make final`` builds the base from its own sources into
``build/flow/results/ihp-sg13g2/e5_acq/base``, exactly as for the base's own release.
``make eco-metal`` copies that base's ``6_final.odb`` and ``6_final.sdc`` into the flow
variant ``eco_NAME``, applies the change list, routes again only the nets that it touched
(``global_route -start_incremental`` ahead of the edits, ``odb::dbWire_destroy`` on each
touched net, ``-end_incremental`` and ``detailed_route``), and saves the result as that
variant's ``6_1_fill.odb``. The flow's own final report and GDS steps (``do-6_report`` and
``do-gds``) then write ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds`` of
the variant, which sits beside ``base`` so that the GDS finds its LEF files as the flow's
does. Last, ``make base-layers`` holds the new GDS to the base's. ``BASE=FOLDER`` takes the
base from another folder.

``make eco-synth`` copies ``design.json``, ``rtl``, ``tb``, ``constraints``, ``flow`` and
``scripts`` to ``build/eco/NAME/src``, applies ``eco/NAME.patch`` to the copy, and runs the
flow's synthesis on it in ``build/eco/NAME/flow``. It also writes ``build/eco/NAME/design.json``,
which names the patched RTL and testbench from the project's root.

Base layers
-----------

``make base-layers BASE_GDS=... NEW_GDS=...`` (``scripts/base_layers.py``) compares the two
GDS files flat, in tiles of 100 um, and fails on any difference. It compares every layer of
either file except the back end, which a metal change may redraw: Metal1 to Metal5, Via1 to
Via4, MIM and Vmim, TopVia1, TopMetal1, TopVia2, TopMetal2 and Passiv. That leaves the front
end of the kit's layer table up to the contact (Substrate, NWell, PWell, nBuLay, ThickGateOx,
Activ, GatPoly, PolyRes, SalBlock, nSD, pSD and Cont, with all their datatypes), which make
the base masks, and the marker and boundary layers of the cells (DigiBnd, SRAM, Recog,
prBoundary and a layer of the SRAM macros that the table does not list), where a moved cell
shows as well. A missing or unreadable file, a layer name that the kit's table lacks, or a
base without shapes on NWell, Activ, GatPoly, pSD or Cont fails the check.

Sign-off of the change
----------------------

``signoff/e5_acq_eco.toml`` has the base's limits and settings, its ``[frozen]`` table holds
the layout to the base (``base_layers``, placement, the clock tree, ports, pins and outline,
and the TopMetal1 straps), and its own goals allow no moved or resized cell. The figures
``cells_added`` and ``cells_removed`` follow the logic, so they count the spare gates that a
change brings into use and the cells that it leaves unloaded, and are not bounded.
It takes the change's name and the base's folder as variables::

   signoff run signoff/e5_acq_eco.toml -D eco=NAME -D base=build/flow/results/ihp-sg13g2/e5_acq/base

After the change, the two equivalence checks compare these netlists:

.. list-table:: Netlists compared after a metal-only change
   :header-rows: 1

   * - check
     - final netlist
     - compared with
   * - ``equiv``
     - sign-off's export of ``eco_NAME/6_final.odb``
     - the synthesis of the patched RTL, ``build/eco/NAME/flow/results/ihp-sg13g2/e5_acq/synth/1_2_yosys.v``
   * - ``rtl``
     - the same
     - the patched RTL that ``build/eco/NAME/design.json`` names

The base's own configuration, ``signoff/e5_acq.toml``, still compares the base with the
frozen RTL. The hand-off netlist of a metal-only release is ``eco_NAME/6_final.v``.

The trial of ``runs/eco_trial.rst`` is an example of the whole sequence. It inverted
``STATUS[4]`` and set metal revision bit 0 on a copy of the 1.1 base, and was not released.
