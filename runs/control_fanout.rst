Control register fan-out
========================

The transform keeps its controls local. Each butterfly stage has its own position counter,
restarted by the frame marker that travels with the data, and the two delay stages have a
write/read phase that drives the macro enables and every pack and unpack register. The frame
kind travels in one register per stage pair, so the forward/inverse select reaches the data
only in the last stage (``conjugate_last``) and on the product read (``return_inverse``), and
the 64-point mode only at the zoom join (``z_valid``) and the output position. The carrier,
code and dechirp NCOs each have one phase register. In ``bist_mux`` the BIST enable
(``macro_bist_en``, named ``mem_bist_en`` in the netlist) and the enable sequence ``mode`` reach
the control pins of all eight macros. The requirements ask for clones of such registers where
placed timing calls for them.

``make control-fanout`` runs ``scripts/control_fanout.tcl`` on ``3_place.odb`` and
``4_cts.odb`` of a results folder, each with the SDC that the flow wrote beside it, at
``slow_1p08V_125C`` with placement parasitics. For each register in its list it reports the
sinks reached through buffers, inverters and delay cells, the deepest repeater level, the worst
setup slack from the register, the repeater delay on that path with its share of the path
(clock-to-Q included) and, where the register's logic reaches SRAM control pins, the latest
arrival at each macro and the spread between macros. Every other flop with at least 64 sinks
is listed after them.

A register is flagged when its worst path is within 0.5 ns of the design's worst slack
(``slack``), when its tree is 40% of that path or more (``tree``), or when its macro arrivals
spread by more than 1 ns (``spread``). We call for a clone only where a large tree sits on a
path near the worst slack, or where spread arrivals are near it, because a copy anywhere else
buys slack that no path needs.

Run
---

The databases are those of layout ``clean5`` (flow of commit 14a3b08, RTL of 181a76e), read
with ``make control-fanout CHECK_RESULTS=<clean5 results> CHECK_THREADS=4``. For comparison we
also read ``4_cts.odb`` with ``constraints/func.sdc`` and the routed ``6_final.odb`` with the
flow's ``6_final.spef`` (``DB`` with ``SDC`` or ``SPEF`` set by hand). Each reading takes about
15 s, the routed one 35 s::

   design worst setup slack 0.134 ns (u_rec1.u_mem/A_DOUT[0] -> u_rec1.dout[0]$_DFFE_PN0P_/D)
   design worst setup slack -0.232 ns (u_fft.input_im[1]$_DFF_PN0_/Q -> u_fft.u_delay1.hold[16]$_DFFE_PN0N_/D)
   twiddle_1_position     8      5     0   0.122  0.002    0%      -      -      -      -       -  slack              keep
   output_conjugate       1     28     3  -0.027  0.960   17%      -      -      -      -       -  slack              keep
   delay_2_phase          1    201     9   1.614  3.268   84%      -      -      -      -       -  tree               keep
   bist_mode              4     19     2   2.709  1.757   34%    8/8  6.118  7.734  1.616   2.833  spread             keep
   25 other registers surveyed, 0 call for a clone
   PASS control fanout

The first line is the placement, the others the tree. Slack is in ns. "Placed" is
``3_place`` with ideal clocks, "tree" is ``4_cts`` with the flow's SDC, and the tree delay
and flags are from that reading.

.. list-table::
   :header-rows: 1

   * - register
     - RTL
     - fanout
     - depth
     - placed
     - tree
     - tree delay (share)
     - tree, ``func.sdc``
     - routed
     - flags at the tree
   * - ``stage_1_counter``
     - ``u_fft.u_stage1.count``
     - 80
     - 6
     - 3.996
     - 2.416
     - 1.116 (36%)
     - 3.921
     - 4.361
     - none
   * - ``stage_2_counter``
     - ``u_fft.u_stage2.count``
     - 80
     - 6
     - 4.785
     - 2.271
     - 1.964 (60%)
     - 4.721
     - 4.431
     - tree
   * - ``stage_3_counter``
     - ``u_fft.u_stage3.count``
     - 79
     - 5
     - 5.756
     - 3.176
     - 0.767 (34%)
     - 5.626
     - 5.583
     - none
   * - ``stage_4_counter``
     - ``u_fft.u_stage4.count``
     - 80
     - 4
     - 5.224
     - 2.750
     - 1.103 (42%)
     - 5.200
     - 5.234
     - tree
   * - ``stage_5_counter``
     - ``u_fft.u_stage5.count``
     - 79
     - 6
     - 5.385
     - 2.770
     - 1.704 (65%)
     - 5.220
     - 5.181
     - tree
   * - ``stage_6_counter``
     - ``u_fft.u_stage6.count``
     - 80
     - 3
     - 6.061
     - 3.431
     - 0.396 (20%)
     - 5.881
     - 6.030
     - none
   * - ``stage_7_counter``
     - ``u_fft.u_stage7.count``
     - 79
     - 4
     - 5.356
     - 3.405
     - 0.541 (26%)
     - 5.230
     - 5.678
     - none
   * - ``stage_8_counter``
     - ``u_fft.u_stage8.count`` (``combine``)
     - 70
     - 5
     - 5.700
     - 3.222
     - 1.539 (70%)
     - 5.565
     - 5.623
     - tree
   * - ``timeline``
     - ``u_seq.tick_slot, tick_period``
     - 14
     - 2
     - 2.651
     - 2.419
     - 0.659 (12%)
     - 2.419
     - 2.681
     - none
   * - ``delay_1_phase``
     - ``u_fft.u_delay1.phase``
     - 175
     - 7
     - 4.428
     - 2.061
     - 2.636 (77%)
     - 4.254
     - 4.064
     - tree
   * - ``delay_2_phase``
     - ``u_fft.u_delay2.phase``
     - 201
     - 9
     - 4.210
     - 1.614
     - 3.268 (84%)
     - 4.064
     - 3.682
     - tree
   * - ``twiddle_1_position``
     - ``u_fft.u_twiddle1.position``
     - 5
     - 0
     - 2.746
     - 0.122
     - 0.002 (0%)
     - 2.572
     - 2.847
     - slack
   * - ``twiddle_2_position``
     - ``u_fft.u_twiddle2.position``
     - 5
     - 1
     - 2.609
     - 0.269
     - 0.001 (0%)
     - 2.719
     - 2.880
     - none
   * - ``twiddle_3_position``
     - ``u_fft.u_twiddle3.position``
     - 5
     - 0
     - 3.024
     - 0.365
     - 0.000 (0%)
     - 2.815
     - 3.222
     - none
   * - ``frame_kind``
     - ``u_seq.in_kind``
     - 3
     - 1
     - 7.415
     - 6.535
     - 0.659 (56%)
     - 6.535
     - 6.288
     - tree
   * - ``output_conjugate``
     - ``u_fft.conjugate_last``
     - 28
     - 3
     - 2.522
     - -0.027
     - 0.960 (17%)
     - 2.423
     - 2.960
     - slack
   * - ``product_conjugate``
     - ``u_code_mult.return_inverse``
     - 15
     - 2
     - 5.262
     - 5.145
     - 0.485 (19%)
     - 5.145
     - 5.179
     - none
   * - ``zoom_bypass``
     - ``u_zoom_read.z_valid``
     - 26
     - 4
     - 5.069
     - 2.786
     - 0.536 (24%)
     - 4.506
     - 4.640
     - none
   * - ``output_kind``
     - ``u_fft.info_out (kind)``
     - 4
     - 0
     - 7.009
     - 6.942
     - 0.001 (0%)
     - 6.942
     - 6.957
     - none
   * - ``pass_mode``
     - ``u_seq.mode``
     - 3
     - 0
     - 7.504
     - 7.487
     - 0.000 (0%)
     - 7.487
     - 7.507
     - none
   * - ``list_mode``
     - ``u_peak_sort.list_mode``
     - 62
     - 4
     - 4.891
     - 4.661
     - 1.768 (59%)
     - 4.661
     - 4.822
     - tree
   * - ``carrier_phase``
     - ``u_resampler.phase``
     - 133
     - 5
     - 2.603
     - 0.275
     - 0.376 (7%)
     - 2.542
     - 2.417
     - none
   * - ``code_position``
     - ``u_resampler.position``
     - 14
     - 2
     - 2.147
     - 1.968
     - 0.000 (0%)
     - 1.968
     - 1.906
     - none
   * - ``dechirp_phase``
     - ``u_zoom_read.chirp``
     - 125
     - 6
     - 2.216
     - 2.073
     - 0.001 (0%)
     - 2.073
     - 2.057
     - none
   * - ``bist_enable``
     - ``u_bist_mux.macro_bist_en``
     - 22
     - 4
     - 3.470
     - 3.367
     - 0.592 (13%)
     - 3.367
     - 3.648
     - spread
   * - ``bist_mode``
     - ``u_bist_mux.mode``
     - 19
     - 2
     - 2.840
     - 2.709
     - 1.757 (34%)
     - 2.709
     - 2.370
     - spread

.. list-table:: Arrivals at the macro control pins (ns)
   :header-rows: 1

   * - register
     - layout
     - earliest
     - latest
     - spread
     - worst slack at a checked pin
   * - ``bist_enable``
     - placed
     - 1.460 (``u_zoom1``)
     - 3.062 (``u_product``)
     - 1.602
     - no check on ``A_BIST_EN``
   * - ``bist_enable``
     - tree
     - 5.021
     - 6.623
     - 1.602
     - no check on ``A_BIST_EN``
   * - ``bist_mode``
     - placed
     - 2.538 (``u_zoom0``)
     - 4.175 (``u_rec1``)
     - 1.637
     - 3.818
   * - ``bist_mode``
     - tree
     - 6.118
     - 7.734
     - 1.616
     - 2.833
   * - ``bist_mode``
     - routed
     - 6.180
     - 7.259
     - 1.079
     - 3.172

Result
------

No register calls for a clone, at placement or at the tree. Two of the listed registers come
within 0.5 ns of the worst slack, both at the tree and both only under the flow's stage target,
which puts 2.711 ns of setup uncertainty on the capture registers of the arithmetic stages
(``doc/spec.rst``, Timing closure). ``twiddle_1_position`` reaches five pins with no repeater
(0.002 ns), so its path is the twiddle table lookup. ``conjugate_last`` drives 28 pins through
two ``sg13g2_buf_1`` (0.960 ns, 17% of the path), and the rest of its path is the halving add
of stage 8. With the sign-off constraints on the same database they have 2.572 and 2.423 ns,
and 2.847 and 2.960 ns after routing. A copy of either would leave those paths as they are.

The large trees all sit on paths with room. The delay phases are the largest, and
``u_fft.u_delay2.phase`` reaches 201 pins through nine levels (3.268 ns, 84% of its path) with
1.614 ns to spare under the stage target and 4.064 ns without it. Its tree is a chain of nine
``sg13g2_buf_1`` from placement repair (``place19117`` to ``place19125``), each driving seven
or eight pins and the next buffer. If this path ever closes in, buffering that net as a tree
in the flow comes before a clone. The survey of the other 25 wide registers (``read_issued``
of each memory wrapper, the BIST return registers, the peak sort read pointer, the zoom store
write count and others) flags trees of up to 81% as well, on paths with 3.6 ns or more.

The macro arrivals of the two ``bist_mux`` registers spread by 1.6 ns, which is the distance
from the south edge to the four corner groups. The macro views have no timing check on
``A_BIST_EN`` (nor on ``B_BIST_EN`` of the two-port macro), and ``bist_mux`` holds every memory enable low for a cycle on each side of its
change, so this enable has more than a cycle to settle. The checked pins that ``mode`` reaches
have 2.833 ns at the tree.

Should a later layout call for them, the copies would be one ``phase`` register per half of
each delay stage (one for ``hold``, ``pack`` and the macro write and read enables, one for
``spare`` and ``leaving``), and one ``mode`` register per macro group in ``bist_mux``.
Equivalence would have to be run again after either change.

Not checked
-----------

* Hold and the fast corner were not read, and slew is not measured by the script. The
  sign-off slew misses on ``A_BIST_MEN`` of ``u_fftd128`` and ``u_fftd64`` lie behind
  ``mode[2]`` on per-macro gates (``_155988_`` and ``_155990_``, an ``sg13g2_inv_1`` into the
  pin), which the pending row assigns to driver sizing.
* The core reset synchronizer ``u_core_reset.held`` reaches every flop through the test-mode
  bypass gate. The tree walk stops at that gate, so the reset tree itself was not measured.
  Read through ``REGISTERS``, its worst recovery path had 3.504 ns at placement and 0.774 ns
  at the tree under the stage target.
* The unit clock-gate enables are not in the list, because they reach clock gates and no data.
* With ``func.sdc`` the tree database shows -0.091 ns on ``u_fft.out_q[2]`` to
  ``u_peak_sort.square_im[21]``. That path starts at no control register and was not followed.
* The routed figures use the flow's SPEF, not the sign-off extraction.
* Registers with fewer than 64 sinks are covered only when they are named in the script.

The script fails on a bad input. With ``REGISTERS`` naming a counter that does not exist it
printed ``FAIL control fanout: stage_9_counter: u_fft.u_stage9.count* matches no register`` and
exited with status 1, and ``make control-fanout`` stopped with an error on a missing database
(``FAIL control fanout: no database in DB``).
