Clock tree per macro channel
============================

On layout ``clean5`` the clock pin slew at typical was 293 ps against 150 on 21 of 9,102
register clock pins, all in or beside the record channel. The tree builder places its branch
buffers on a grid that does not see the macros. A branch below ``u_rec1`` (y 922 to 1114)
drove leaf clusters in the record channel above it, and the router took those nets round the
macro's east end, 600 um or more of extra wire. The same happened in the delay channel, where
branches in the channel drove leaves north of ``u_fftd128``::

   clock channels: net clknet_7_34_0_clk_regs, driver at (511.7 826.0), loads beyond u_rec1
   clock channels: net clknet_7_14_0_clk_regs, driver at (737.3 213.6), loads beyond u_fftd128
   record       166     0.298     22  u_resampler.word_data\[7\]$_DFFE_PN0P_/CLK
   clock channels: 49 tree nets have loads that a macro separates from the driver

(``make clock-channels`` on the routed ``clean5`` database with sign-off's typical SPEF.)

``scripts/clock_channels.tcl`` counts a tree net as crossing a macro when, for some load, the
macro spans the box of driver and load in one direction and lies between them in the other,
so that every route bends round the macro. It also gives the worst clock pin slew in each
channel and outside them.

Trials
------

Each trial ran the flow's clock tree step (``do-cts``, 4 threads) on ``3_place.odb`` of
``clean5`` with a changed ``flow/``. Slews are at typical and arrivals at slow, both with the
platform's placement wire estimate, so they rank the trees but are not sign-off figures.

``tree1``
   Before the tree, each clock net's registers in a channel move behind a buffer of their own
   near the channel's open end (``flow/clock_roots.tcl``), and the tree builder grows a
   sub-tree from it. The channel slews fell to 62 ps at most. The builder treats these roots
   as macro sinks and balances them on its macro tree, which clocked the zoom channel 0.51 ns
   and the record channel 0.27 ns after the other registers. Hold repair needed 1,231
   buffers.
``tree2``
   No roots. After the tree, every load that a macro separates from its driver moves behind a
   buffer at the channel mouth (``flow/clock_channels.tcl``), 49 buffers. One buffer per net
   then drives leaves along up to 780 um of channel, so the record channel kept 342 ps and its
   registers came 0.44 ns late.
``tree3``
   ``tree1`` with each root moved after the tree to a tap that makes its registers' mean
   arrival the block's (``flow/clock_taps.tcl``), then the mouth buffers of ``tree2`` for the
   six nets still crossing. No net crosses a macro and the channel means lie within 0.15 ns of
   the rest, but the SRAM clock pins, tapped 0.6 ns early from the top of the tree, read up
   to 841 ps. Removing the tree buffers left without loads made the following
   ``repair_design`` crash (signal 11 in ``RepairDesign::repairDriver``), so they stay.
``tree4``
   ``tree3`` with one ``sg13g2_buf_8`` in front of each SRAM's clock pins, and the early tap on
   its input. This is the flow of commit ``d276a7a``.

.. list-table:: Clock tree trials on ``3_place.odb`` of ``clean5`` (placement estimate)
   :header-rows: 1

   * - tree
     - nets across a macro
     - worst slew record / delay / product / zoom, ps
     - worst slew elsewhere, ps (pins over 150)
     - mean arrival other / record / delay / product / zoom, ns
     - arrival range outside channels, ns
     - worst hold before repair, ns
     - hold buffers
   * - clean5
     - 49
     - 391 / 87 / 108 / 33
     - 264 (15)
     - 3.584 / 3.625 / 3.584 / 3.628 / 3.612
     - 2.811 to 3.815
     - -0.39
     - 672
   * - tree1
     - 6
     - 62 / 29 / 27 / 28
     - 520 (33)
     - 3.905 / 4.177 / 3.885 / 4.037 / 4.421
     - 3.271 to 4.487
     - -0.77
     - 1,231
   * - tree2
     - 1
     - 342 / 74 / 56 / 31
     - 474 (18)
     - 3.614 / 4.057 / 3.926 / 3.746 / 3.804
     - 2.802 to 4.601
     - -0.70
     - 777
   * - tree3
     - 0
     - 62 / 29 / 27 / 28
     - 841 (33)
     - 3.950 / 4.031 / 4.101 / 3.958 / 4.035
     - 3.301 to 4.781
     - -0.93
     - 1,469
   * - tree4
     - 0
     - 62 / 29 / 27 / 28
     - 278 (15)
     - 3.958 / 4.128 / 4.104 / 3.980 / 3.934
     - 3.302 to 4.771
     - -0.93
     - 1,434

The pins over 150 ps outside the channels in ``tree4`` are leaves of the ``capture_clk``,
``pass_clk`` and ``u_zoom_gate`` trees near the sample pins and the BIST registers, whose
nets are long but cross no macro. Whether they stay over once routed is not known before the
closing run.

After routing
-------------

``make clock-channels`` on the routed ``6_final.odb`` of ``clean7`` (flow of ``f592207``),
with sign-off's extraction of each corner:

.. list-table:: Worst clock pin slew per channel after routing (ps, pins over 150)
   :header-rows: 1

   * - layout, corner
     - record
     - delay
     - product
     - zoom
     - elsewhere
     - nets across a macro
   * - clean5, typical
     - 298 (22)
     - 154 (1)
     - 84
     - 32
     - 284 (5)
     - 49
   * - clean7, typical
     - 52
     - 29
     - 27
     - 26
     - 118
     - 0
   * - clean7, slow
     - 82
     - 45
     - 42
     - 40
     - 169 (2)
     - 0

Sign-off's clock pin slew item passes on ``clean7``. Its ``clocks`` check fails on port skew
instead (``make_signoff.rst``).

Trials after the closing run started
------------------------------------

Three more trials ran on ``3_place.odb`` of ``clean7`` (the flow of ``f592207``) while that
run went on. They are not in ``clean7``.

``tree5``
   ``repair_clock_nets -max_wire_length 300`` after the taps. It added 4 buffers on 6 nets
   and took every clock pin under 150 ps at the estimate (worst 114 ps), but the taps had
   been balanced before it, so the channels came 0.2 to 0.4 ns late again.
``tree6``
   The same with the mouth pass moved after it. Three nets still cross a macro.
``tree7``
   ``repair_clock_nets`` first, then the taps, then the mouth pass. Every pin is under 150 ps,
   the channel means lie within 0.23 ns of the rest, and hold repair needed 1,047 buffers.
   The three nets still across a macro are ``wire22541``, ``max_length22485`` and one more:
   buffers that the ``repair_design`` after the clock steps puts on long clock nets, on the
   straight line between driver and loads. The mouth pass has to run after that repair too.
``tree8``
   ``tree7`` with a second mouth pass right after that ``repair_design``. It found nothing
   to move, because the repair's buffers then still sat inside the macro's box, where a
   macro does not lie between driver and load, and only the detailed placement at the end
   of the step put them in the channel. The pass belongs after that placement, followed by
   one more legalization.
``tree9``
   ``tree7`` with the mouth pass once more at the end of the step, after its last detailed
   placement, followed by another legalization. It moved three loads, and no tree net
   crosses a macro. One clock pin (``u_bist_mux.rec_bist_din[35]``) reads 282 ps at the
   estimate, and hold came out at -0.15 ns after the step, which repair at global route
   takes up. This is the flow to try next, not the one of ``clean7``.

The change of ``tree9`` against ``flow/cts.tcl`` of ``f592207``::

   -source $::env(E5_FLOW_DIR)/clock_channels.tcl
   +repair_clock_nets -max_wire_length 300
   +estimate_parasitics -placement
    source $::env(E5_FLOW_DIR)/clock_taps.tcl
   +source $::env(E5_FLOW_DIR)/clock_channels.tcl
    ...
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
   +report_worst_slack -max
   +report_worst_slack -min
   +
   +# Tree nets that the repairs took across a macro
   +source $::env(E5_FLOW_DIR)/clock_channels.tcl
   +detailed_placement
   +check_placement -verbose
   +estimate_parasitics -placement

.. list-table:: Later clock tree trials on ``3_place.odb`` of ``clean7`` (placement estimate)
   :header-rows: 1

   * - tree
     - nets across a macro
     - worst slew record / delay / product / zoom, ps
     - worst slew elsewhere, ps (pins over 150)
     - mean arrival other / record / delay / product / zoom, ns
     - hold buffers
   * - clean7 (``f592207``)
     - 0
     - 62 / 29 / 27 / 28
     - 277 (13)
     - 3.954 / 4.128 / 4.106 / 3.979 / 4.004
     - 1,362
   * - tree5
     - 6
     - 48 / 29 / 27 / 26
     - 114 (0)
     - 4.064 / 4.275 / 4.286 / 4.171 / 4.426
     - 966
   * - tree6
     - 3
     - 48 / 29 / 27 / 26
     - 114 (0)
     - 4.058 / 4.221 / 4.368 / 4.174 / 4.445
     - 831
   * - tree7
     - 3
     - 48 / 29 / 27 / 26
     - 114 (0)
     - 4.010 / 4.236 / 4.075 / 4.072 / 4.170
     - 1,047
   * - tree9
     - 0
     - 48 / 29 / 27 / 26
     - 282 (1)
     - not read
     - 1,047

What the trials leave open
--------------------------

``tree4`` removes every crossing and brings the channel pins well inside the limit, but it is
a slower tree. The mean register arrival rose from 3.58 to 3.96 ns, the arrivals outside the
channels spread over 1.47 ns instead of 1.00, and hold repair needed twice the buffers. The
tree builder's own macro tree, which now carries the nine channel roots until they are
tapped again, adds most of that, and its delay buffers stay in place as unloaded cells. The
closing run (``make_signoff.rst``) shows what this costs after routing.

Port registers and clock gates
------------------------------

Sign-off's ``clocks`` check failed on ``clean7`` with clk port skew of 0.697 ns against 0.5
at the slow corner::

   port_skew/func/slow_1p08V_125C/clk  fail  0.69653 ns (at most 0.5),
     u_bist_mux.bist_rdata[6]$_DFFE_PN0P_/CLK at 4.3, mean 3.603; 228 of 377 port registers over

The window counts from the mean clock arrival of every ``clk`` register, gated ones included.
A probe on the routed ``clean7`` with sign-off's slow extraction (the registers at the ends of
paths from the functional inputs and to the functional outputs, 381 of them) put the BIST edge
registers and ``bist_rdata`` at 4.30 to 4.55 ns against a mean of 3.82 ns. At the placement
estimate after the tree step they were 0.2 ns closer to the mean, so the routed tree moved them
a further 0.2 ns away. The trials below ran the tree step on ``3_place.odb`` of ``clean7`` with
four threads; arrivals are at the slow corner on the placement estimate.

``tree10a``
   ``-no_insertion_delay`` added to the tree builder's flags (by ``CTS_ARGS``). It then builds
   one tree for the registers and the channel roots together, without the delay buffers, but
   the arrivals spread from 2.17 to 5.60 ns and setup ended at -1.16 ns. Rejected.
``tree10b``
   ``-delay_buffer_derate 0``. The tree builder still added its 165 delay buffers, and the
   arrivals equal ``tree7``'s. No effect.
``tree10c``
   Port roots: before the tree is built, the port registers of each clock net outside the
   channels move behind a root of their own per 400 um square, and the roots are tapped like
   the channel roots. The BIST, candidate and reset registers came within 0.15 ns of the mean,
   but the replica intake registers, behind the replica clock gate, stayed 1.05 ns late,
   because no net behind the gate arrives early enough for their roots.
``tree10d``
   Clock gates moved along their parent tree so that their registers' mean arrival is the
   block's (a gate is moved when it is more than 0.2 ns off). Replica intake came to the mean,
   but the capture roots could not find an early tap behind the capture gate, which had been
   placed for all its 165 registers, and the sample registers stayed 0.44 ns late.
``tree10e``
   Where port roots hang below a gate, their registers set the gate's target. Sample registers
   at +0.33 ns; the capture gate itself was not moved, since its port registers were inside the
   0.2 ns band when the gates were tapped and the mean rose later in the step.
``tree10f``
   The band narrowed to 0.1 ns. This is the flow of ``d590a86``.

.. list-table:: Clock arrivals of clk registers at the placement estimate, slow corner (ns)
   :header-rows: 1

   * - tree
     - all registers, min / mean / max
     - port registers, offset from the mean
     - hold buffers
   * - clean7 after the tree step
     - 3.202 / 3.963 / 5.001
     - +0.23 to +0.50
     - 1,362
   * - tree10b
     - 3.514 / 4.023 / 4.885
     - -0.27 to +0.86
     - not read
   * - tree10c
     - 3.250 / 4.000 / 5.309
     - -0.62 to +1.05
     - not read
   * - tree10d
     - 3.633 / 4.069 / 4.524
     - -0.19 to +0.45
     - 1,143
   * - tree10e
     - 3.414 / 4.068 / 4.524
     - -0.19 to +0.45
     - 1,187
   * - tree10f
     - 3.530 / 4.034 / 4.472
     - -0.16 to +0.37
     - 1,150

The four ``u_fft.u_delay2`` registers that the probe counts beyond sign-off's 377 sit at the
top of the ``tree10d`` and ``tree10e`` ranges (+0.45 ns). In ``tree10f`` the worst are the
capture sample registers (+0.37 ns), whose roots still find no tap early enough behind the
capture gate. How far routing moves them is read in the closing run.
