Release 1.2 power layouts
=========================

These are the flow runs that took the release 1.2 power plan (``doc/power.rst``) from the
trials to the release flow. Each ran in a worktree of its commit with ``make route`` and the
variant named below, and was judged at the clock tree step with ``make power`` at the
placement estimate, ``make clock-channels`` at slow, ``make port-registers`` and the tree
step's own log, before any was routed. ``CLOCK_LEAF_BUFFER`` chooses the leaf driver: ``buf_8``
is the form of trial ``t1`` and ``buf_4`` that of ``t1c``.

Tree step
---------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - leaves
     - power, mW (clock network)
     - setup, hold after the tree step, ns
     - clock pins over 150 ps at slow
     - port registers against the mean, ns
   * - ``g1``
     - ``a306379`` flow, ``c8c8aa4`` RTL
     - ``buf_8``
     - 46.13 (14.94)
     - -0.03, -0.03
     - 32 (384 ps), 5 nets across a macro
     - -0.061 to +0.233
   * - ``g1c``
     - ``4b4f740``
     - ``buf_4``
     - not run
     - -0.02, -0.27
     - 41 (326 ps), 6 nets across a macro
     - not run
   * - ``g2``
     - ``4b7e2cc`` (RTL of ``f6845bb``)
     - ``buf_8``
     - 44.75 (14.62)
     - +0.01, -0.07
     - none (138 ps)
     - -0.058 to +0.226
   * - ``g2c``
     - ``4b7e2cc`` (RTL of ``f6845bb``)
     - ``buf_4``
     - 43.04 (12.99)
     - +0.04, -0.07
     - none (138 ps)
     - -0.045 to +0.285

``g1`` was the first flow with the bank gates of ``c8c8aa4`` and the step 1 tree. Its
estimate left 2.0 mW in the APB configuration registers, which the next RTL gates
(``f6845bb``), and the two banks that straddle ``u_fftd128`` broke the clock slew limit
behind mouth buffers (design review G6). The tree builder had moved
``u_fftd128.u_dout_gate`` from its placed spot north of the macro to the centre of all its
sinks, in the delay channel. ``g1c`` moved such gates beside their loads but let the tree
builder move them again, and ``g2`` and ``g2c`` also fix the gates before the tree and give a
bank's registers just past a channel's open end to that channel's root
(``flow/clock_roots.tcl``). Their hold misses at the end of the tree step are one scan input of
``u_fft.u_delay2``, as in the 1.1 trials, which the repair after routing takes.

The dead clock cells went in every run (208 in ``g1``, 213 in ``g2``, 207 in ``g2c``), and the
hold repair after the removal inserted 3 to 137 buffers. At 58% utilization ``g2c`` has
1,921,358 um2 of cells at the tree step, against 1,999,000 um2 in ``rel11e``.

The tree builder balances the free register tree against the deeper gated trees with 288
``buf_8`` delay buffers in ``g2c`` (2.64 mW), and the mean ``clk`` register arrival is 5.54 ns
at slow against 4.07 ns in ``t1``. A scratch run of ``g2c``'s tree step with
``-no_insertion_delay`` (``g2d``) left that balancing out and brought the mean to 4.07 ns, but
the tap pass could not bring every gate early enough, and hold repair stood at -1.28 ns after
3,400 iterations and 2.8% more area, so it was stopped and not used.

Routing
-------

Both forms ran on through routing with the bank gates (``g2`` and ``g2c``, five threads each).

.. list-table::
   :header-rows: 1

   * -
     - ``g2`` (``buf_8`` leaves)
     - ``g2c`` (``buf_4`` leaves)
   * - global route overflow
     - none
     - none (Metal2 54%, Metal3 47%)
   * - setup, hold after repair at global route, ns
     - +0.021, -0.174 (one scan input)
     - +0.050, -0.186 (one scan input)
   * - hold buffers added at global route
     - 378
     - 109
   * - detailed route
     - 0 markers, 1,593 s
     - 0 markers, 1,506 s
   * - before the round after routing, extracted: setup, hold, slew
     - +0.331, -0.080 ns, 1 slew violation
     - +0.314, -0.220 ns, none
   * - round after routing
     - 300 cells added, stopped: ``spare_122_low`` extracts in pieces after two reroutes
     - 460 cells added, stopped the same way

Both layouts stopped in the round after routing (``flow/eco.tcl``) on the same spare tie net,
whose branch to ``spare_122_inv/A`` the extraction does not join to the rest. Rerouting the
net repeats the same wires, so the round now moves such a spare input to another tie net of its
cluster after the first reroute (``40329d2``, ``10ef1f1``). On ``g2c``'s database of that round,
after its hold repair, the extraction gave setup -0.018 ns, hold +0.021 ns and one slew
violation: the D input of ``u_code_mult.replica_im[3]``, 0.134 pF on an ``o21ai_1`` (2.0 ns
of slew), whose net runs from below ``u_replica`` into the product channel round the macro's
end. The hold repair of the round had also put a 1 ns delay cell on the same path. A session
that reloaded the database to finish the round met the router's diagonal pin-access jogs
again and restarted detailed routing from 19,221 markers, so it was stopped; neither layout
reached its final report.

Port skew after rel12b
----------------------

Sign-off of the first release run, ``rel12b``, failed ``clocks`` on port skew: ``clk`` 0.504 ns
at the chain end ``u_zoom1.dout[19]``, behind a bank gate, and ``pclk`` 0.632 ns, with 82 of
650 port registers over 0.6 ns. The tap pass read only ``clk`` arrivals, so the four port roots
of the configuration below ``u_regs.u_config_gate`` read 1e9 ns and moved to the gate output,
and the scan chain ends had no port roots. ``g3`` repeats ``g2c``'s tree step from the same
placement with the tap pass of ``3c12cc7``: gates and roots are tapped on their own clock,
``pclk`` ones to the mean of the 105 free-running ``pclk`` registers (1.987 ns), and the chain
ends on ``scan_out`` and any lone port register get port roots. ``make port-registers``
(now with the chain ends and ``CLOCK=pclk``) at the placement estimate:

.. list-table::
   :header-rows: 1

   * - tree step
     - ``clk`` port registers against the mean, ns
     - ``pclk`` port registers against the mean, ns
   * - ``g2c`` (as ``rel12b``)
     - -0.117 to +0.441
     - -0.743 to +0.237
   * - ``g3``
     - -0.020 to +0.235
     - -0.257 to +0.144

On ``rel12b``'s routed layout with the flow's extraction the same report gives -0.090 to
+0.512 ns and -0.617 to +0.238 ns, close to sign-off's 0.504 and 0.632 ns. ``g3`` kept every
clock pin within 150 ps at slow (138 ps) and ended its tree step at +0.04 ns setup and +0.05
ns hold. Routed on (eight threads), its global route ended at setup +0.053 ns and hold +0.050
ns with 439 hold buffers, and its detailed route with no marker. On the routed database, with
the extraction at the start of the round after routing (setup +0.199 ns, hold -0.086 ns, one
slew violation before that round's repairs), the same report gives -0.103 to +0.360 ns for
``clk`` and -0.280 to +0.120 ns for ``pclk``, within the 0.5 and 0.6 ns that sign-off allows.
The round after routing of ``g3`` was stopped unfinished when this record was written.

The round after routing again
-----------------------------

``g2c``'s round after routing ran once more from its ``5_3_fillcell.odb`` with the flow of
``176f763`` (three threads, 1 h 50 min beside other runs). The spare load move let it finish
(``eco: spare_122_inv/A moves from spare_122_low to spare_122_low_flop``, then ``eco: 0 nets
extract in pieces``; it was stopped before its final report when this record was written), and
the new extraction after its route printed ``eco routed: setup -0.018
ns, hold 0.021 ns, 1 slew and 0 load violations``. It sized the driver of
``u_zoom1.u_mem/A_MEN`` up (``a21oi_1`` to ``a21oi_2``), but recorded the cells only after the
sizing, so it routed no net again, and setup stayed at -0.018 ns: the worst path's D input has
no limit violation to size. ``09dc8d8`` records the cells first and repairs setup on the same
extraction; it has not run yet. ``make spare-distance`` on ``rel12b`` showed that the spare
load move leaves cluster 122 incomplete (``make_signoff.rst``).
