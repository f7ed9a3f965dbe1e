===========================
Spare clusters (trials, t1)
===========================

Release 1.1 adds spare cell clusters after global placement (``flow/spares.tcl``) and four
metal revision tie cells in ``ID`` (``doc/spec.rst``, Spare cells and metal fixes). This
record covers how the cover was chosen, what the first trial layout ``t1`` showed, and the
failing runs of ``make spare-distance``.

Cover
=====

The cover was tried on the global placement of release 1.0 (``clean10``, ``3_3_place_gp.odb``)
in a scratch session that sourced ``flow/spares.tcl`` and stopped. Counts are clusters of
twelve cells.

.. list-table::
   :header-rows: 1

   * - cover
     - clusters
     - cells
   * - lattice 160 um, points in keep-outs dropped, fix-up 85 um
     - 326
     - 3,912
   * - greedy set cover of 20 um bins, radius 100 um
     - 184
     - 2,208
   * - lattice 170 um, points moved out of keep-outs, fix-up 100 um
     - 137
     - 1,644
   * - lattice 158 um, points moved out of keep-outs, fix-up 94 um
     - 149
     - 1,788

The first row shows the trap: a fix-up radius below the lattice's own covering radius
(pitch over the square root of 3, 92.4 um at 160) adds a cluster in nearly every lattice
cell. The greedy cover loses about 14 um of reach to its bins. The last row was taken: its
lattice leaves 91.2 um, below the 94 um fix-up, and after detailed placement of that scratch
copy the farthest logic cell lay 94.5 um from a cluster's point and no cluster spread more
than 17 um.

Trial t1
========

``t1`` is ``make signoff THREADS=12`` in a clean clone. Its first two starts were stopped at
placement and at global route.

* At ``5b5c1bd`` the first ``make spare-distance`` on ``3_place.odb`` failed on every cluster:
  3,286 supply pins of the spares and of the revision ties had no net. ``global_connect``
  passes over dont_touch cells (``[WARNING ODB-0383]``, 2,014 times in the placement log).
  ``43ade8c`` clears the flag around ``global_connect`` and stops placement on any supply
  pin without a net.
* With supplies joined, the check passed at 98.6 um, and the worst cell was an SRAM pin
  buffer at (790.6, 88.8), made after the spares and so never seen by the cover.
  ``aa1bdc3`` places the spares after the SRAM pin buffers.
* The third start (``aa1bdc3``) placed 150 clusters of 1,800 cells (148 on the lattice).
  ``make spare-distance`` on ``3_place.odb`` passed at 95.2 um, with the widest cluster
  28.3 um from its centroid.

In the same run the tree step and global route ended with 71 candidate outputs 0.76 to
0.84 ns short (``[WARNING RSZ-0062] Unable to repair all setup violations``, worst
``cand_data[48]``). The path was short (1.25 ns from the clock pin to the port), but its
required time carried 2.711 ns of clock uncertainty. The SDC takes the register nearest the
mean arrival as the reference pin of every port budget, and in ``t1`` that register was
``u_fft.u_delay4.line_re[56]``, a butterfly_4 capture register, which carries the flow's
2.45 ns stage setup target. The routed database of ``t1``, with that target taken off by
the round after routing, read +0.233 ns. ``f1faac5`` keeps the flow's extra setup and hold
uncertainty off both reference pins.

Equivalence with the spares
===========================

Before ``t1`` was routed, its tree database was given to sign-off as the final netlist
(``signoff run --only equiv,structure,rtl`` on a copy of ``4_cts.odb``), to see whether the
spares and the revision ties need configuration. They need none:

::

    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  rtl          6 of 6 items passed, 148 s

Distance check on the release layout, and seen to fail
======================================================

On ``6_final.odb`` of the release layout (``rel11``, clean clone of 822d79d)::

    clusters 150 complete, 0 incomplete, 1800 spare cells
    logic cells 74700 (left out: 8 macros, 117573 fillers and decaps, 286 antenna diodes, 2843 clock network cells)
    spare share 2.41% (spare cells over logic cells)
    widest cluster 94: a member 28.3 um from its centroid
    largest distance 95.2 um: u_zoom1.dout\[2\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at (1939.0, 221.1) um, nearest complete cluster 24
    SPARE DISTANCE PASS largest distance 95.2 um (limit 100 um), 150 clusters, spare share 2.41%

Two scratch copies of that database were made by a short openroad script that clears
dont_touch and deletes the instances (and nets) whose names match a pattern. With cluster 75,
near the core's centre, removed whole::

    clusters 149 complete, 0 incomplete, 1788 spare cells
    largest distance 153.6 um: u_fft.u_delay4.line_re\[139\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at (612.7, 739.0) um, nearest complete cluster 91
    FAIL spare distance: largest distance 153.6 um exceeds 100 um (u_fft.u_delay4.line_re\[139\]$_DFF_PN0_), 314 logic cells beyond the limit
    SPARE DISTANCE FAIL 1 problems, largest distance 153.6 um (limit 100 um)

With only ``spare_75_nor2`` removed, the cluster no longer counts::

    clusters 149 complete, 1 incomplete, 1799 spare cells
    FAIL spare distance: cluster 75 is incomplete: no spare_75_nor2
    FAIL spare distance: largest distance 153.6 um exceeds 100 um (u_fft.u_delay4.line_re\[139\]$_DFF_PN0_), 314 logic cells beyond the limit
    SPARE DISTANCE FAIL 2 problems, largest distance 153.6 um (limit 100 um)

Before the release layout existed, the check's first version also failed on a development
database with one fault in each of eight clusters (a tie without dont_touch, a spare flop's
scan input on another net, a nand2 output on a net, a mux2_2 in place of the mux2_1, one
cluster's input on another's tie net, an unplaced buffer, a tiehi without VDD and a stray
``spare_8_extra`` instance), one FAIL line each, and on the 1.0 layout with "no complete
spare cluster".
