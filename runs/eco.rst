Repair round after routing
==========================

The routed layout of 244de31 (``clean4`` in ``make_signoff.rst``) met setup but missed hold
by 0.225 ns on scan hops and SRAM inputs whose capture clocks cross a macro the long way
round. We made the step after routing (``flow/eco.tcl``) a repair round and tried it twice on
a copy of that layout's ``5_3_fillcell.odb``, with six threads, before it went into the flow.

Both trials extract the wires as sign-off does, which read exactly sign-off's figures before
the repair (setup +0.308 ns, hold -0.225 ns). Hold is then repaired on that extraction, the
new cells are placed with every other cell locked, and their nets are destroyed and routed
again.

Diagonal jogs
-------------

The router in a new session read its own pin-access jogs at SRAM and port pins back as one
diagonal segment, and stopped before routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(54.24, 75.6) end=(54.72, 110.46), layer Metal2 on net net20464
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2329.92, 802.62) end=(2314.08, 803.04), layer Metal3 on net cand_data[44]

The DEF of the same net has only orthogonal pieces, one of them ending on the macro pin with
an extension of 0. The router lists every such net (54 in both trials) before it stops, so
the step captures its messages, destroys those nets' wires as well and routes again. The
router then starts from the guides of every net (18,936 violations in the first iteration,
as in a full route), so the round takes about as long as the first detailed route.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - hold margin during repair
     - hold cells
     - setup after
     - hold after
     - slew and load misses after
     - time
   * - 1
     - 0.05 ns everywhere
     - 45
     - +0.282 ns
     - -0.043 ns (step's own report)
     - 0 and 0
     - 38 min
   * - 2
     - 0.05 ns, SRAM clock pins 0.25 ns
     - 63
     - +0.306 ns
     - +0.040 ns
     - 0 and 2
     - 45 min

In trial 1 the misses left were SRAM inputs. ``u_fft.u_delay2.pack[33]`` to ``u_fftd64``
``A_DIN[33]`` had been repaired to +0.05 ns on the estimate of its new cell's wires and read
-0.117 ns in an extraction of our own once routed (the SRAM inputs need about 1 ns of hold
at the slow corner, so their chains of hold cells are long). Trial 2 kept the extra hold
uncertainty of global route on the SRAM clock pins during the repair and closed hold. Its two
load misses are within 0.02 pF of their limits::

   u_bist_mux.rec_bist_din[36]$_DFFE_PN0P_/Q    0.30    0.32   -0.02 (VIOLATED)
   u_fftd128.u_mem/A_DOUT[34]              0.06    0.07   -0.00 (VIOLATED)

Slew and load repair in the round
---------------------------------

The routed layout of 14a3b08 (``clean5`` in ``make_signoff.rst``) left two SRAM slew misses
and one load miss, which a hold repair does not touch. Commit 16e4819 ran ``repair_design``
with 10% margin ahead of the hold repair, and we rebuilt the round from the same
``5_3_fillcell.odb`` (``clean6``). It made matters worse. The resizer had no parasitics for
the nets it created and fell back on wire load models::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0035] Found 9 fanout violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   eco after: setup 0.526 ns, hold 0.039 ns, 2 slew and 5 load violations

The new fanout buffers broke the load limit themselves (``fanout24600/X`` 0.40 pF against
0.30), and the two ``A_BIST_MEN`` slews stayed. We stopped that run's sign-off in DRC and
reverted the change, so the round repairs hold only. Neither trial on ``clean4`` was taken
through sign-off.
