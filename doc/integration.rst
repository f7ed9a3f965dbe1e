===========================
e5_acq integration notes
===========================

``e5_acq`` is one flat hard macro in IHP SG13G2 that takes E5 samples on its west edge,
hands its eight best candidates to the tracking allocator on its east edge, and is
configured over APB and tested on its south edge. It has one supply, one ground, two
asynchronous clocks and two resets. These notes give the chip team what it needs to place,
feed, clock and test the block. Ports, registers and ordering rules are in
``interface.rst``, and the views handed over are listed in ``handoff.rst``.

The layout figures below belong to release 1.1, layout ``rel11d``: ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` in a clean clone of commit 20a9be0, which ended with::

   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the project's own checks after it passed (``XCHECK PASS``, ``PASS stage slack``, ``SCAN
PASS``, ``PASS clock channels``, ``PASS control fanout`` and ``SPARE DISTANCE PASS``). Release
1.1 replaces release 1.0, whose layout was ``clean9``. The tables name ``rel11``, the first 1.1
release run (commit 822d79d), where their figures were first taken; ``rel11d`` has the same
placement and base layers (the same base fingerprint) and gave every figure that sign-off
reports again to the digit. The two differ only in the wires of net ``spare_134_low``, which
``rel11`` left in two pieces for extraction, and of its neighbours. The views and their
read-back are those of ``make views`` on the same layout (``runs/views.rst``). Release 1.1.1
(layout ``rel11e``, commit b56e86d) is ``rel11d`` rebuilt byte for byte, with the reset rule and
the white-box runs passing as well, so every figure here holds for it. The outline, pin
edges, layers and budgets are fixed and do not change with the run.

Outline
=======

The outline was frozen with the RTL. The core sits 10.08 um in from the west and east edges
of the die and 11.34 um in from the south and north edges. The LEF view obstructs Metal1 to
TopMetal1 over the whole block, so the chip can route over it on TopMetal2 only.

.. list-table:: Outline and area (layout rel11, sign-off ``placement``)
   :header-rows: 1

   * - item
     - value
   * - die
     - 2330.40 x 1466.64 um (3.418 mm2)
   * - core
     - 2310.24 x 1443.96 um (3.336 mm2), from (10.08, 11.34) to (2320.32, 1455.30) um
   * - SRAM macros
     - eight, 706,378 um2
   * - standard cells
     - 79,629 placed, 1,310,752 um2
   * - spare cells, included in the standard cells
     - 1,800 in 150 clusters, 24,767 um2
   * - utilization of the core
     - 60.5%

Pins
====

Signal pins sit on three edges, none on the north edge. ``flow/pins.tcl`` fixes the edge and
the span between the macro groups, and the placer chooses the positions inside it. A pin is
a 0.20 x 0.72 um rectangle on Metal2 at the south edge and a 0.72 x 0.20 um rectangle on
Metal3 at the west and east edges, touching the die boundary.

.. list-table:: Signal pins by edge (positions of layout rel11, ``e5_acq.lef``)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span allowed (um)
     - pins placed at (um)
   * - west
     - Metal3
     - ``sample_valid``, ``sample_i[3:0]``, ``sample_q[3:0]``, ``replica_valid``,
       ``replica_i[3:0]``, ``replica_q[3:0]``, ``replica_ready``
     - 19
     - y 331.2 to 882.3
     - y 866.46 to 881.58
   * - east
     - Metal3
     - ``cand_data[69:0]``, ``cand_valid``, ``cand_ready``
     - 72
     - y 582.9 to 1007.1
     - y 648.06 to 1006.74 (``cand_ready`` at 925.26)
   * - south
     - Metal2
     - APB: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - x 874.4 to 1863.7
     - x 945.12 to 1472.16
   * - south
     - Metal2
     - BIST: ``bist_en``, ``bist_sel[3:0]``, ``bist_addr[8:0]``, ``bist_wdata[63:0]``,
       ``bist_mask[63:0]``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_rdata[63:0]``
     - 209
     - as above
     - x 875.04 to 1862.88
   * - south
     - Metal2
     - scan: ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - as above
     - x 902.88 to 1277.28
   * - south
     - Metal2
     - ``clk``, ``pclk``, ``presetn``, ``rst_n``
     - 4
     - as above
     - x 1027.68, 1029.60, 1230.24 and 1261.92

Supplies
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Inside the block the SRAM pins
``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS``. The supply pins are
the vertical TopMetal1 straps of the core grid. TopMetal2 is left to the chip, whose grid
must cross the straps and drop vias onto each of them along its length.

.. list-table:: Supply pins on TopMetal1 (layout rel11, ``e5_acq.lef``)
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first strap (x)
     - extent (y)
   * - ``VSS``
     - 31
     - 2.2 um
     - 75.6 um
     - 22.58 um
     - 11.12 to 1455.52 um (15 straps start at 10.71 um, and 12 of them end at 1455.93 um)
   * - ``VDD``
     - 30, and four short pieces at x = 14.22 um beside the west macros
     - 2.2 um
     - 75.6 um
     - 60.38 um
     - 11.12 to 1455.52 um

``VDD`` and ``VSS`` straps alternate every 37.8 um. The requirement of 3% static IR drop per
rail covers the path from the chip's supply to the cells, so it is shared between the chip's
grid and the block. Sign-off computed the block's part with the cell power of the workload
run at 1.2 V and every TopMetal1 pin shape held at its ideal voltage. The chip's grid can
therefore use the rest of the 3% down to the straps, provided it feeds each of them.

.. list-table:: Static IR drop (layout rel11, sign-off ``ir``)
   :header-rows: 1

   * - rail
     - drop in the block
     - worst point
     - left for the chip's grid
   * - ``VDD``
     - 0.126% (1.51 mV)
     - ``clkbuf_0_clkroot_port5_1_clk_clk`` at (2293.68, 702.57) um
     - 2.874% (34.5 mV)
   * - ``VSS``
     - 0.108% (1.30 mV)
     - ``hold23101`` at (572.36, 336.63) um
     - 2.892% (34.7 mV)

Clocks
======

``clk`` runs the core at 115 MHz (8.696 ns) and ``pclk`` the APB slave at 50 MHz (20 ns).
They are asynchronous to each other, and every path between them goes through ``acq_cdc``.
In scan shift both run at 25 MHz (40 ns) on the same trees. The SRAM clock pins are taken
from the tree ahead of the registers that drive their inputs (0.30 to 0.62 ns ahead of their
mean arrival on ``rel11`` at the slow corner), and they are not counted in the register
figures below.

The port budgets of the block's constraints are measured from the mean clock arrival at the
block's registers, not from the clock pin. A chip path to or from a port therefore has its
full external budget when the chip's clock reaches the register at the far end at the same
time as the block's mean arrival. On ``rel11`` at the slow corner that is 3.701 ns after the
``clk`` pin in sign-off, which drives the pin through the ``sg13g2_buf_2`` of the port limits,
and 3.479 ns after an ideal edge at the pin, as the Liberty views count it. The Liberty views
carry the insertion delay in their port timing, so a chip timing run with them sees this
directly.

.. list-table:: Clock insertion delay and skew at the registers (layout rel11, sign-off timing, mode func)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean
     - earliest
     - latest
     - skew (latest - earliest)
     - skew at port registers
   * - ``clk``
     - slow_1p08V_125C
     - 8,430
     - 3.701 ns
     - 3.268 ns
     - 4.190 ns
     - 0.921 ns
     - 0.168 ns (377 registers)
   * - ``clk``
     - typ_1p20V_25C
     - 8,430
     - 2.351 ns
     - 2.066 ns
     - 2.674 ns
     - 0.607 ns
     - 0.098 ns
   * - ``clk``
     - fast_1p32V_m40C
     - 8,430
     - 1.614 ns
     - 1.406 ns
     - 1.851 ns
     - 0.446 ns
     - 0.084 ns
   * - ``pclk``
     - slow_1p08V_125C
     - 672
     - 1.119 ns
     - 0.976 ns
     - 1.139 ns
     - 0.162 ns
     - 0.142 ns (651 registers)
   * - ``pclk``
     - typ_1p20V_25C
     - 672
     - 0.707 ns
     - 0.616 ns
     - 0.725 ns
     - 0.109 ns
     - 0.091 ns
   * - ``pclk``
     - fast_1p32V_m40C
     - 672
     - 0.480 ns
     - 0.418 ns
     - 0.497 ns
     - 0.080 ns
     - 0.063 ns

The shift mode reads the same figures. The Liberty views give the clock tree path of each
pin, SRAM clock pins included:

.. list-table:: Clock tree path in the Liberty views (layout rel11, make views, rising edge)
   :header-rows: 1

   * - clock
     - slow, min and max
     - fast, min and max
   * - ``clk``
     - 2.972 and 3.967 ns
     - 1.325 and 1.774 ns
   * - ``pclk``
     - 0.832 and 0.994 ns
     - 0.373 and 0.452 ns

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low,
may be asserted at any time, and are released inside the block through a two-flop
``reset_sync`` of their own clock. The chip needs no synchronizer of its own for them. The
constraints only bound the wire from each reset pin to its synchronizers (one period of its
clock). Each domain learns of the other's reset from an alive flag that the other reset
clears, passed by a two-stage synchronizer of its own clock, two or three of its own edges
after the reset falls. The command and completion toggles pass two more stages than that
flag, so a reset of one side is seen by the other before any toggle edge that the reset
makes.

Each reset must be held low for at least 160 ns (8 ``pclk`` periods). This covers the
two-stage synchronizers and the toggle edge detectors of ``acq_cdc`` in both directions. The
testbench applies both resets at that length, alone and together, in mid-traffic and over
every cycle of a command crossing.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1

   * - reset
     - what the block does
   * - ``rst_n`` alone
     - The core returns to idle. A running capture, replica load or pass stops, the candidate
       queue empties, ``cand_valid`` and ``replica_ready`` fall, the record and replica are
       no longer valid and the pass tag restarts at 0. The APB side keeps its registers,
       shows ``STATUS.core_reset`` from the third or fourth ``pclk`` edge after ``rst_n``
       falls until the third, fourth or fifth edge after it rises, refuses ``COMMAND``
       writes with ``apb_pslverr`` in that time and reports an outstanding command as
       dropped (result 6). ``STATUS`` keeps ``pass_tag`` and ``count`` until the next command
       completes, which shows both as 0, and the next pass has tag 0. After the reset no
       command starts until a new one is written. BIST requests are ignored during the
       reset, and if ``bist_en`` is still high they may be presented again from the eighth
       cycle after it ends.
   * - ``presetn`` alone
     - The registers return to their reset values, ``busy`` clears and the result reads 0. A
       running command is aborted, sends no candidate and reports no completion. The core
       drains its pipeline for 1,024 cycles before it takes the next command. A valid record
       or replica stays valid, and words already in the candidate queue still leave. For the
       first four ``pclk`` edges after the release (five where the reset synchronizer's first
       stage resolves late) a ``COMMAND`` write is refused.

``test_mode`` bypasses both reset synchronizers. It must be 0 in function.

Port budgets
============

Every input timed against ``clk`` is registered next to its pin, except ``cand_ready``, and
every output comes from a register, ``cand_data`` and ``cand_valid`` through one gate. The
budgets are the external delays of ``constraints/func.sdc``. What is left inside the block
for a ``clk`` port is the period less the budget and the setup uncertainty of 0.261 ns.

.. list-table:: Port budgets, mode func (slack of layout rel11, sign-off timing)
   :header-rows: 1

   * - interface
     - edge
     - ports
     - external delay
     - worst setup slack, slow
     - worst hold slack, fast
   * - sample
     - west
     - ``sample_*`` in
     - 3.9 ns on ``clk``
     - +2.514 ns
     - +0.270 ns
   * - replica
     - west
     - ``replica_valid``, ``replica_i``, ``replica_q`` in
     - 3.5 ns on ``clk``
     - +3.222 ns
     - +0.059 ns
   * - replica
     - west
     - ``replica_ready`` out
     - 3.5 ns on ``clk``
     - +3.768 ns
     - +0.379 ns
   * - candidate
     - east
     - ``cand_ready`` in
     - 5.65 ns on ``clk``
     - +0.561 ns
     - +0.202 ns
   * - candidate
     - east
     - ``cand_data`` out, ``cand_valid`` out
     - 5.65 ns on ``clk``
     - +1.003 ns, +1.819 ns
     - +0.258 ns
   * - APB
     - south
     - inputs
     - 8 ns on ``pclk``
     - +3.591 ns
     - +0.110 ns
   * - APB
     - south
     - outputs
     - 8 ns on ``pclk``
     - +10.325 ns
     - +0.180 ns
   * - SRAM BIST
     - south
     - requests in
     - 4.35 ns on ``clk``
     - +0.625 ns
     - +0.150 ns
   * - SRAM BIST
     - south
     - ``bist_rdata`` out
     - 4.35 ns on ``clk``
     - +2.197 ns
     - +0.239 ns
   * - scan, held in function
     - south
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 4.35 ns on ``clk``
     - +1.978 ns, +2.225 ns
     - +0.024 ns

``scan_in[7]`` and ``scan_out[7]`` take the APB budget in function. Every input, the clock pins
included, is timed with a ``sg13g2_buf_2`` driver and every output with a load of 20 fF.

Candidate port
--------------

The tracking allocator sits across the die, so the candidate port has the largest external
budget, 5.65 ns on each side. That leaves 2.785 ns inside the block for each signal.
``cand_data`` and ``cand_valid`` come from two output registers of the candidate queue (word
A and word B). ``cand_valid`` is the OR of their two valid flags, and ``cand_data`` passes a
2:1 select driven by four copies of one flop, each copy steering 16 bits, so no buffer tree
lies on the output path.

``cand_ready`` enters on Metal3 at y = 925.26 um and reaches only six flops in ``peak_sort``:
the two valid flags and the four select copies. A transfer takes place in a cycle where
``cand_valid`` and ``cand_ready`` are both high. The word that was taken is refilled from the
queue in the next cycle from registered state, so the read pointer and the refill never wait
on ``cand_ready``, and words can be taken back to back.

.. list-table:: Candidate port in the Liberty views, against the ``clk`` pin (layout rel11, make views)
   :header-rows: 1

   * - item
     - slow
     - fast
   * - ``cand_ready`` setup
     - -1.727 ns
     - -0.864 ns
   * - ``cand_ready`` hold
     - 2.351 ns
     - 1.109 ns
   * - ``cand_data`` clock to output at 23.4 fF
     - 4.173 to 5.176 ns
     - 1.849 to 2.236 ns
   * - ``cand_valid`` clock to output at 23.4 fF
     - 4.362 to 4.402 ns
     - 1.926 to 1.940 ns

Memory test
===========

The chip's memory test controller reaches the eight SRAMs through the BIST port on the south
edge, on ``clk``. Requests are registered at the south edge and again near each macro group,
and read data returns the same way. A test runs as follows:

1. Raise ``bist_en``. The block holds every memory enable low for one cycle, raises each
   macro's BIST enable and holds the enables low for one more cycle.
2. From the eighth cycle after the first cycle with ``bist_en`` high, present requests with
   ``bist_men`` high, ``bist_sel`` choosing the macro port, ``bist_addr`` and either
   ``bist_wen`` with ``bist_wdata`` and ``bist_mask`` (1 writes the bit) or ``bist_ren``. One
   request can be presented in every cycle.
3. A read presented in cycle ``t`` returns its word on ``bist_rdata`` in cycle ``t + 6``,
   with the bits above the macro's width at 0.
4. Lower ``bist_en``. The same enable sequence runs in reverse, and the function resumes
   eight cycles later.

``bist_sel`` values 0 to 8 select ``u_rec0``, ``u_rec1``, ``u_fftd128``, ``u_fftd64``,
``u_replica``, port A and port B of ``u_product``, ``u_zoom0`` and ``u_zoom1``. Other values
select nothing. Address bits above a macro's depth and data and mask bits above its width are
ignored.

Raising ``bist_en`` aborts a running command with result 2 and no candidates, and clears the
record and replica valid flags, because the test may overwrite any macro. Software must
capture and load the replica again before the next pass. Words already in the candidate queue
still leave. A ``rst_n`` during a test clears every memory enable at once and the macros'
BIST enables two cycles later, and ``bist_rdata`` reads 0 during the reset. Reads in flight
are lost, and a write presented in the cycle in which ``rst_n`` falls or in the two cycles
before may be lost.

Scan
====

Every one of the 9,102 flip-flops of the logic is a scan flop, in eight chains kept per clock
domain. Chains are stitched by placement and never end on a synchronizer's first stage. The
150 spare flops are on no chain.

.. list-table:: Scan chains (layout rel11, make scan-shift)
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 1,205
   * - ``scan_in[1]``, ``[2]`` to ``scan_out[1]``, ``[2]``
     - ``clk``
     - 1,204 each
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 1,205
   * - ``scan_in[4]``, ``[5]``, ``[6]`` to ``scan_out[4]``, ``[5]``, ``[6]``
     - ``clk``
     - 1,204 each
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``pclk``
     - 672

In shift, ``scan_en`` and ``test_mode`` are 1 and both resets are held high. ``scan_en``
opens every clock gate through its test enable and ``test_mode`` takes the resets straight
from the pins. Both clocks shift at 25 MHz (40 ns), with 10 ns input and output delay on
every port, so loading the longest chain takes 1,205 cycles (48.2 us). The chains never cross
between the clocks, and the two clocks stay asynchronous in shift. In function ``scan_en``
and ``test_mode`` must be 0.

On ``rel11`` the shift mode met setup with +20.991 ns and hold with +0.019 ns in sign-off,
and ``make scan-shift`` shifted 256 bits through each chain of the final netlist with every
bit in place (``SCAN PASS``).

Power
=====

Sign-off computed power on the workload run of the testbench (``test=workload,seed=1``),
which captures a record, loads a replica and runs a search and a zoom pass. The activity
covers the whole run, 134,073 ``clk`` cycles (1,165,903 ns), in mode func at the typical
corner. It comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power on the workload run (layout rel11, typ_1p20V_25C, sign-off ``power``)
   :header-rows: 1

   * - part
     - power
   * - total
     - 80.80 mW (67.3 mA from 1.2 V)
   * - internal
     - 62.85 mW
   * - switching
     - 17.93 mW
   * - leakage
     - 0.020 mW
   * - clock network
     - 38.54 mW
   * - registers
     - 31.98 mW
   * - combinational logic
     - 6.84 mW
   * - SRAM macros
     - 3.43 mW
   * - energy of the run
     - 94,202 nJ

``doc/power.rst`` breaks this down by unit, clock tree kind and phase of the run. Half of the
run is the capture of the record, in which the block draws 44 mW, mostly in its free-running
clock domain. The power of a layout in the chip's own use depends on how much of the time it
spends in each phase, and the phase figures there allow for that.

Release 1.2, not yet signed off, gates those registers and builds a lighter clock tree. Its
first release run (layout ``rel12b``) draws 42.93 mW on the same run (35.8 mA from 1.2 V),
12.54 mW of it in the clock network, and 11.1 mW in the capture phase (``doc/power.rst``,
Release 1.2 as built). The figures of the table above stay those of the released layout until
1.2 is signed off.

Spare cells and metal revision
==============================

The block keeps spare gates so that a late fix can be made in the metal layers alone, and the
``ID`` register shows which metal set is on the die. Release 1.1 reads 0xE5AC0110, with
metal revision 0 in ``ID[3:0]`` (``interface.rst``). The testbench's ``apb`` run checks it
field by field, and in the sign-off run of ``rel11`` it passed on the RTL and on the final
netlist (``bench`` and ``gatesim``). How a metal-only change is made, rebuilt and signed off
is described in ``handoff.rst`` (Metal-only changes).

The spares stand in 150 clusters spread over the core, so that every logic cell lies within
100 um of a complete cluster (95.2 um at most on ``rel11``, ``make spare-distance``). A cluster
holds twelve cells: a nand2, a nor2, an inverter, an a21o, a mux2, a buf_4, a scan flop, a
tie-high and a tie-low cell with open outputs, and three tie-low cells that hold the inputs of
the others low. The 1,800 spare cells count in the standard cell area and the utilization
given under Outline.

.. list-table:: Cells that a chip flow must keep (layout rel11)
   :header-rows: 1

   * - cells
     - placement
     - dont_touch
   * - ``spare_K_*``, K from 0 to 149 (1,800 cells)
     - FIRM
     - every one but the 150 ``spare_K_flop``
   * - ``u_regs.u_metal_revision_0`` to ``_3`` (``sg13g2_tielo``, one net each)
     - placed
     - all four

A chip flow sees these cells only where it reads the netlist view, for example to time the
block flat or to flatten it. It must then keep them in place and unchanged, although their
outputs are open or drive a constant, because a flow that removes unloaded cells or shares tie
cells would leave the next metal fix without spares or revision ties. The spare flops are not
dont_touch because the clock tree builder stops at a dont_touch flop. Their clock, reset and
scan pins are tied low.

Open items
==========

Sign-off of ``rel11d`` passed every check (see the top of these notes). The following were not
checked:

* Only scan shift is timed. No capture mode with ``test_mode`` at 1 and ``scan_en`` at 0 was
  timed, and no test patterns were made.
* The IR drop was computed with ideal supplies at the TopMetal1 straps. How many vias the
  chip's TopMetal2 grid needs on each strap was not studied.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the scan outputs were
  not compared.
* DRC treats the SRAMs as black boxes and did not check density. In the release run the kit's
  extra rules were not run either (``the kit's extra rules were not run: this is a release of
  over 10,000 cells``), and the deck ran 590 rules.
* The Liberty views cover the slow and fast corners only. No typical view was written.
* ``bist_mux`` samples the core reset as data. The two flops that the reset rule exempts
  (``reset_seen`` and the macros' BIST enable) take ``core_rst_n`` at ``clk`` edges, and
  ``core_rst_n`` falls asynchronously to ``clk``, so a reset that lands close to an edge in a
  memory test can leave the BIST enable metastable for one cycle. Every memory enable is
  already low by then, so we expect no write or read to follow from it. This was found by
  reading the RTL and was neither simulated nor analysed further.
