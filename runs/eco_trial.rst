Metal-only ECO trial
====================

We tried the metal-only ECO stage (``make eco-metal``, ``flow/eco_metal.tcl``) first on a
scratch copy of trial layout ``t1``, which ``make`` built from a clean clone of commit aa1bdc3
(spare clusters and the metal revision field), and then on a copy of ``rel11``, whose placement and base layers release
1.1 (layout ``rel11d``) repeats (section On the base of rel11). A second change list, through a
spare flop, ran on a copy of ``rel11c``, byte for byte the release layout (section Through a
spare flop). Neither trial is released. Its change list is
``eco/trial.tcl`` and its RTL patch ``eco/trial.patch``. The patch applies to the RTL of
aa1bdc3 and later, not to that of release 1.0.

The change
----------

Two small fixes, each through spare cells:

.. list-table::
   :header-rows: 1

   * - fix
     - in the RTL (``eco/trial.patch``)
     - in the layout (``eco/trial.tcl``)
   * - ``STATUS[4]`` (``waiting``) reads inverted
     - ``~waiting`` in the ``status`` word of ``acq_regs``
     - the STATUS read gate's input moves from ``apb_waiting`` behind the nearest free
       spare inverter, and the scan input on ``apb_waiting`` stays
   * - metal revision bit 0 is 1, so ``ID`` reads 0xE5AC0111
     - ``u_metal_revision_0`` becomes an ``sg13g2_tiehi``
     - the revision net's driver moves from ``u_regs.u_metal_revision_0`` to the nearest
       free spare tie-high, and the tie-low is left with its output open

The commands, in a checkout of aa1bdc3 with the ECO files of this change added, the base's
``6_final.*`` copied to ``build/flow/results/ihp-sg13g2/e5_acq/base`` and four threads::

   make eco-metal CHANGES=eco/trial.tcl THREADS=4
   make eco-synth CHANGES=eco/trial.tcl THREADS=4
   signoff run signoff/e5_acq_eco.toml -D eco=trial --only drc,lvs,equiv,rtl,frozen,structure \
      --out build/signoff/e5_acq_eco.trial -j 4

The change list found its cells by query and printed::

   eco_metal: base has 197008 cells
   eco_metal: spare_52_inv is the free inv nearest to _239328_, 13.0 um away
   eco_metal: _239328_/B1 on eco_status_waiting_n
   eco_metal: spare_51_tiehi is the free tiehi nearest to u_regs.u_metal_revision_0, 37.4 um away
   eco_metal: spare_51_tiehi/L_HI on u_regs.metal_revision\[0\]
   eco_metal: 197008 cells after the change list, none added, removed, moved, turned or resized
   eco_metal: 4 nets to route again: apb_waiting, eco_status_waiting_n, spare_52_low, u_regs.metal_revision\[0\]
   [INFO GRT-0009] rerouting 4 nets.
   eco_metal: 197008 cells after the routing, none added, removed, moved, turned or resized
   [INFO ANT-0002] Found 0 net violations.

The detailed router's first pass over the reloaded base found 320 markers (244 Metal1 and
74 Metal2 spacing, 2 shorts), spread over the die, where the base's own route had ended
with none, and its fourth pass ended with none again. It routes the wires near each marker again, so more
nets than the four of the change list got new wires (``nets_rerouted`` below). The stage
took 20 minutes: 7 minutes of detailed routing, 3 of final report, 10 s of GDS and 4 of
base-layer check.

Results
-------

.. list-table:: Trial on the 1.1 base (aa1bdc3)
   :header-rows: 1

   * - check
     - result
   * - base layers, ``make base-layers`` (run by ``make eco-metal``)
     - PASS, 11 layers equal (235 s)
   * - ``drc``
     - PASS, 862 rules of the kit's deck, the extra rules included, 0 markers (2200 s)
   * - ``lvs``
     - PASS, 14 of 14 items, 197,008 instances, 79,990 nets and 405 ports compared (1791 s)
   * - ``equiv``, final netlist against the synthesis of the patched RTL
     - PASS, 170 of 170 outputs, next state, clock, edge, reset and set of 9,102 of 9,102
       registers, 1,898 of 1,898 macro inputs (105 s)
   * - ``rtl``, final netlist against the patched RTL
     - PASS, 170 of 170 outputs, 9,473 register next states, clocks and resets of 9,206
       registers, 1,898 macro inputs (1951 s)
   * - ``frozen`` against the base's ``6_final.odb``
     - PASS, 9 of 9 items (base layers, placement, clock tree, ports, pins, pin order,
       outline, TopVia1, TopMetal1), ``cells_moved`` 0, ``cells_resized`` 0,
       ``cells_added`` 1, ``cells_removed`` 1, ``nets_rerouted`` 193
   * - ``structure``
     - PASS, 7 of 7 items

``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0 and leave the scan
outputs out, as for the base. Sign-off ended in ``SIGNOFF PARTIAL e5_acq_eco (not signed
off): 6 passed``, since ``--only`` leaves the other checks out. ``cells_added`` and
``cells_removed`` follow the logic: a spare inverter and a spare tie-high came into use and
one tie-low was left unloaded. Of the 193 rerouted nets, 4 are the change list's and the
rest are the router's repair of the markers described above.

The base-layer check printed::

   Activ.drawing              1/0      1126064.847    1126064.847            0
   GatPoly.drawing            5/0       714414.541     714414.541            0
   Cont.drawing               6/0       144838.998     144838.998            0
   pSD.drawing               14/0      1560660.503    1560660.503            0
   NWell.drawing             31/0      1585960.003    1585960.003            0
   base-layers PASS: 11 base layers of build/flow/results/ihp-sg13g2/e5_acq/eco_trial/6_final.gds equal build/flow/results/ihp-sg13g2/e5_acq/base/6_final.gds

On the base of rel11
--------------------

The same change list ran again on a copy of ``rel11``'s ``6_final.*`` in a clean clone of
578f21b, now with the base fingerprint (``eco/base.fingerprint``, written from ``rel11``) and
three threads::

   make eco-metal CHANGES=eco/trial.tcl THREADS=3
   make eco-synth CHANGES=eco/trial.tcl THREADS=3
   signoff run signoff/e5_acq_eco.toml -D eco=trial --only drc,lvs,equiv,rtl,frozen,structure \
      --out build/signoff/e5_acq_eco.trial -j 3

It printed::

   eco_metal: base fingerprint cells 197210 sha256 72348d7c8d5e6176b8ddca2d1bd0a242446b64be5162e58c6eafd75c86429cda
   eco_metal: base equals the released layout of /var/cache/e5_acq/ecot/eco/base.fingerprint
   eco_metal: spare_52_inv is the free inv nearest to _239328_, 13.0 um away
   eco_metal: spare_51_tiehi is the free tiehi nearest to u_regs.u_metal_revision_0, 41.2 um away
   eco_metal: 197210 cells after the change list, none added, removed, moved, turned or resized
   eco_metal: 4 nets to route again: apb_waiting, eco_status_waiting_n, spare_52_low, u_regs.metal_revision\[0\]
   eco_metal: 197210 cells after the routing, none added, removed, moved, turned or resized
   base-layers PASS: 11 base layers of build/flow/results/ihp-sg13g2/e5_acq/eco_trial/6_final.gds equal build/flow/results/ihp-sg13g2/e5_acq/base/6_final.gds
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       9 of 9 items passed, 203 s
   PASS  lvs          14 of 14 items passed, 1468 s
   PASS  rtl          6 of 6 items passed, 3103 s
   PASS  drc          3 of 3 items passed, 3352 s
   SIGNOFF PARTIAL e5_acq_eco (not signed off): 6 passed

The long times are those of a machine shared with a whole release run. The fingerprint was
also seen to stop the stage: given ``t1``'s base, ``make eco-metal`` ended at once with::

   eco_metal: base fingerprint cells 197008 sha256 f1318453ff793564a3a1e73d2886211b1f2723a21e05d55fe2d07dc9ea2fd845
   Error: eco_metal.tcl, 44 eco_metal: the base is not the released one (cells 197210 sha256 72348d7c...)

As on ``t1``, bench, timing, power and the other layout checks were not run on the changed
layout.

Through a spare flop
--------------------

A second change list, ``eco/trial_flop.tcl`` with ``eco/trial_flop.patch``, brings a spare
flop into use, the case that design review item M2 left open: ``STATUS[4]`` (``waiting``)
reads one ``pclk`` cycle later, through a new register ``waiting_q`` in ``acq_regs``, and metal
revision bit 0 is 1 as in the first trial. The flop samples ``apb_waiting`` and drives the
STATUS read gate; its clock and reset come from nets of the register file with room for one
more load (``eco_net_with_room``); its scan pins stay on the cluster's tie net. It is not
released.

It ran on a copy of ``rel11c``'s ``6_final.*`` (the layout of ``make signoff`` at b52bee4, whose
placement and base layers equal ``rel11``'s: the same fingerprint) in a clean clone of
20a9be0, with three threads beside a release run::

   make eco-metal CHANGES=eco/trial_flop.tcl ECO_FINGERPRINT=eco/base.fingerprint THREADS=3
   make eco-synth CHANGES=eco/trial_flop.tcl THREADS=3
   signoff run signoff/e5_acq_eco.toml -D eco=trial_flop --only frozen,structure,equiv,crossings,placement,routing,antenna,parasitics,slack,clocks,electrical,lvs,drc,rtl \
      --out build/signoff/e5_acq_eco.trial_flop -j 3

It printed::

   eco_metal: base equals the released layout of eco/base.fingerprint
   eco_metal: spare_52_flop is the free flop nearest to _239328_, 17.0 um away
   eco_metal: clknet_leaf_54_pclk, on CLK of u_regs.* cells, has 5 loads, 25.9 um from spare_52_flop
   eco_metal: net17579, on RESET_B of u_regs.* cells, has 5 loads, 87.9 um from spare_52_flop
   eco_metal: spare_52_flop/D on apb_waiting
   eco_metal: spare_52_flop/CLK on clknet_leaf_54_pclk
   eco_metal: spare_52_flop/RESET_B on net17579
   eco_metal: spare_52_flop/Q on eco_status_waiting_q
   eco_metal: _239328_/B1 on eco_status_waiting_q
   eco_metal: spare_51_tiehi/L_HI on u_regs.metal_revision\[0\]
   eco_metal: 197210 cells after the change list, none added, removed, moved, turned or resized
   eco_metal: 6 nets to route again: apb_waiting, clknet_leaf_54_pclk, eco_status_waiting_q, net17579, spare_52_low_flop, u_regs.metal_revision\[0\]
   eco_metal: 197210 cells after the routing, none added, removed, moved, turned or resized
   base-layers PASS: 11 base layers of build/flow/results/ihp-sg13g2/e5_acq/eco_trial_flop/6_final.gds equal build/flow/results/ihp-sg13g2/e5_acq/base/6_final.gds

The detailed router's first pass over the reloaded base found 368 markers, and its fifth
ended with none. The change list took 17 minutes, the final report and GDS 4, and the
base-layer check 5.

Sign-off of the changed layout passed every check that it ran::

   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  frozen       10 of 10 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  lvs          14 of 14 items passed, 957 s
   PASS  rtl          6 of 6 items passed, 2723 s
   PASS  drc          3 of 3 items passed, 2850 s
   figures: ... setup_slack_ns=0.50433 hold_slack_ns=0.014093
   SIGNOFF PARTIAL e5_acq_eco (not signed off): 14 passed; not run: ...

``equiv`` matched the spare flop to the patched RTL's ``u_regs.waiting_q`` by itself, as
sign-off matches renamed registers. ``frozen`` gave ``cells_added`` 1, ``cells_removed`` 1 (the same
figures as the first trial, whose spare inverter and tie-high came into use and whose tie-low
was left unloaded; how sign-off counts a spare that comes into use was not looked into),
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 191, and noted ``clock_tree:
frozen.except allows 1 changes``.

In the first run of this change list (on ``rel11``'s base, last paragraph), ``frozen`` failed
on the new clock sink (``fail clock_tree: 1 changes: spare_52_flop
(was on spare_52_tie_flop.L_LO, is on clkbuf_leaf_54_pclk.X)``), since a flop that joins a
leaf changes the tree's sinks. ``signoff/e5_acq_eco.toml`` now lists ``spare_*_flop`` under
``except`` with that reason; the base-layer check and ``frozen``'s ``base_layers`` still hold
every cell's place, so the exception lets only the sink list change.

The flop's own paths in sign-off timing (mode func)::

   slow_1p08V_125C  hold  +0.598 ns  spare_52_flop/D from u_cdc.u_waiting_sync.q
   fast_1p32V_m40C  hold  +0.200 ns  spare_52_flop/D from u_cdc.u_waiting_sync.q
   slow_1p08V_125C  clock arrival 1.114 ns at spare_52_flop/CLK, 1.121 ns at u_regs.apb_prdata[4]
   slow_1p08V_125C  removal +3.682 ns, recovery +15.052 ns at spare_52_flop/RESET_B

The worst hold path of the whole layout lost 5 ps (+0.014 ns at fast, against +0.019 ns on
the base): the scan hop from ``u_code_mult.buf_i[8]`` to ``u_resampler.u_farrow.y_q[2]``, far
from the change, whose wires the router moved while clearing the markers of its first pass.

``tests/eco/net_with_room.tcl`` loads the procedure alone on the base and was seen to refuse a
full clock leaf (``every CLK net of u_regs.zoom_phase[94] ... has 8 loads or more``) and a
radius with no cell in it, and to take ``clknet_leaf_54_pclk`` for the trial's flop
(``net_with_room: PASS``). With the limit in ``flow/eco_metal.tcl`` raised to nine on a
scratch copy, the probe failed (``net_with_room: FAIL on a full leaf, accepted``).

A first run of this change list on ``rel11``'s own base (same commands, in a clone of
8c64974 with the ``except`` of 356ca33) gave the same choices and passed the same checks but ``parasitics``, which failed
on ``spare_134_low``, the base's own net that extracts in two pieces and that ``rel11c``
routes again. The bench was not run on the patched RTL, nor power, IR drop or ``make
spare-distance`` (cluster 52 is no longer complete).

Failures seen on purpose
------------------------

The base-layer check was run on a scratch copy of the trial's GDS in which one
``sg13g2_nand2_1`` had been moved by one site, with this script::

   layout = db.Layout()
   layout.read(source)
   for instance in layout.top_cell().each_inst():
       if instance.cell.name == "sg13g2_nand2_1":
           instance.transform(db.DTrans(0.48, 0.0))
           break
   layout.write(target)

It printed ``moved one sg13g2_nand2_1 from r0 *1 1239.36,729.54 to r0 *1 1239.84,729.54``,
and the check failed::

   Activ.drawing              1/0      1126064.847    1126064.847            4
     first difference near (1239.66, 730.13) um, area 1.7856 um2
   GatPoly.drawing            5/0       714414.541     714414.541            4
   Cont.drawing               6/0       144838.998     144838.998           30
   pSD.drawing               14/0      1560660.503    1560659.877            1
   base-layers FAIL: 4 of 11 base layers differ between build/flow/results/ihp-sg13g2/e5_acq/base/6_final.gds and .../trial_moved/6_final.gds

Activ, GatPoly and Cont keep their areas because the cell only moved, and pSD loses
0.6 um2 where it now overlaps a neighbour's. The boundary layer shows nothing because the
moved cell still abuts its neighbours. A missing file, a file that is
not a GDS and a missing layer table each failed the check as well (``base-layers FAIL:
... does not exist``, ``cannot read ...: Stream has unknown format``, ``cannot read the
kit's layer table``).

The stage's own cell check was run with a change list that reconnects the spare inverter
and then moves it by one site, on the development base below. It stopped before routing::

   eco_metal: spare_0_inv changed from sg13g2_inv_1 {1293120 446040} MX to sg13g2_inv_1 {1293600 446040} MX
   Error: eco_metal.tcl, 197 eco_metal: 1 cells added, removed, moved, turned or resized after the change list

Development on release 1.0
--------------------------

The stage was built on a copy of the 1.0 base, to which a script added two small spare
clusters (so that copy is a new base, with routing of its own). Its first ECO stopped on
two unrouted tie nets of those spares: the global router of a new session takes a net
only where its pins changed since ``-start_incremental``, and the clusters had been
connected before it started, so their nets never got route guides. The stage now fails
before detailed routing if a touched net has no guides, and every net of a change list
has changed pins, so it always gets them. On that copy the same kind of change passed
the base-layer check, ``equiv`` (46 s) and ``frozen``, with ``cells_added`` and
``cells_removed`` at 1 each (a spare inverter and a spare tie-high brought into use, and a
tie-high left unloaded) and 70 nets rerouted.

Not run
-------

The bench was not run on the patched copy, because ``eco/trial.patch`` changes only the
RTL and the testbench was not patched to read ``waiting`` inverted and the new ``ID``. A
released change would patch the testbench as well. Timing, power, IR drop, the router's
own check and the other layout checks of ``signoff/e5_acq_eco.toml`` were not run on the
trial, nor ``make spare-distance``, which would now find clusters 51 and 52 incomplete.
