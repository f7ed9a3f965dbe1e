===========================
e5_acq integration notes
===========================

``e5_acq`` is one flat hard macro in IHP SG13G2 that takes E5 samples on its west edge,
hands its eight best candidates to the tracking allocator on its east edge, and is
configured over APB and tested on its south edge. It has one supply, one ground, two
asynchronous clocks and two resets. These notes give the chip team what it needs to place,
feed, clock and test the block. Ports, registers and ordering rules are in
``interface.rst``, and the views handed over are listed in ``handoff.rst``.

The block is signed off. The layout figures below come from layout ``clean9``, the release
layout, and from ``make views`` on it (``runs/views.rst``). ``clean9`` is the layout of
``make signoff`` from a clean clone of commit 918e434 (layout ``clean8``), whose round after
routing (``flow/eco.tcl``, with setup repair and the split of one clock net over the fanout
limit) was run again at commits 7ee9fd5 and 6029563. Its sign-off run is
``make signoff SIGNOFF_FLAGS=--release`` in a checkout of commit 5554966 holding that build, in
which make found the routed and repaired database up to date and only merged the GDS again.
The sign-off command ended with::

   SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the project's own checks that ``make signoff`` runs after it passed as well (``XCHECK
PASS``, ``PASS stage slack``, ``SCAN PASS``, ``PASS clock channels`` and ``PASS control
fanout``). Each table that holds layout figures names ``clean9`` in its title. The outline,
pin edges, layers and budgets are fixed and do not change with the run.

Outline
=======

The outline was frozen with the RTL. The core sits 10.08 um in from the west and east edges
of the die and 11.34 um in from the south and north edges. The LEF view obstructs Metal1 to
TopMetal1 over the whole block, so the chip can route over it on TopMetal2 only.

.. list-table:: Outline and area (layout clean9, sign-off ``placement``)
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
     - 77,361 placed, 1,283,314 um2
   * - utilization of the core
     - 59.6%

Pins
====

Signal pins sit on three edges, none on the north edge. ``flow/pins.tcl`` fixes the edge and
the span between the macro groups, and the placer chooses the positions inside it. A pin is
a 0.20 x 0.72 um rectangle on Metal2 at the south edge and a 0.72 x 0.20 um rectangle on
Metal3 at the west and east edges, touching the die boundary.

.. list-table:: Signal pins by edge (positions of layout clean9, ``e5_acq.lef``)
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
     - y 664.86 to 1006.74 (``cand_ready`` at 923.58)
   * - south
     - Metal2
     - APB: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - x 874.4 to 1863.7
     - x 1010.40 to 1480.80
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
     - x 891.36 to 1223.52
   * - south
     - Metal2
     - ``clk``, ``pclk``, ``presetn``, ``rst_n``
     - 4
     - as above
     - x 1012.32, 1067.04, 1068.00 and 1110.24

Supplies
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Inside the block the SRAM pins
``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS``. The supply pins are
the vertical TopMetal1 straps of the core grid. TopMetal2 is left to the chip, whose grid
must cross the straps and drop vias onto each of them along its length.

.. list-table:: Supply pins on TopMetal1 (layout clean9, ``e5_acq.lef``)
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

.. list-table:: Static IR drop (layout clean9, sign-off ``ir``)
   :header-rows: 1

   * - rail
     - drop in the block
     - worst point
     - left for the chip's grid
   * - ``VDD``
     - 0.110% (1.32 mV)
     - ``delaybuf_100_clk`` at (782.64, 877.47) um
     - 2.890% (34.7 mV)
   * - ``VSS``
     - 0.105% (1.27 mV)
     - ``delaybuf_154_clk`` at (1338.48, 692.13) um
     - 2.895% (34.7 mV)

Clocks
======

``clk`` runs the core at 115 MHz (8.696 ns) and ``pclk`` the APB slave at 50 MHz (20 ns).
They are asynchronous to each other, and every path between them goes through ``acq_cdc``.
In scan shift both run at 25 MHz (40 ns) on the same trees. The SRAM clock pins are taken
from the tree about 0.6 ns ahead of the registers that drive their inputs, and they are not
counted in the register figures below.

The port budgets of the block's constraints are measured from the mean clock arrival at the
block's registers, not from the clock pin. A chip path to or from a port therefore has its
full external budget when the chip's clock reaches the register at the far end at the same
time as the block's mean arrival. At the slow corner that is 3.715 ns after the ``clk`` pin in
sign-off, which drives the pin through the ``sg13g2_buf_2`` of the port limits, and 3.498 ns
after an ideal edge at the pin, as the Liberty views count it. The Liberty views carry the
insertion delay in their port timing, so a chip timing run with them sees this directly.

.. list-table:: Clock insertion delay and skew at the registers (layout clean9, sign-off timing, mode func)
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
     - 3.715 ns
     - 3.228 ns
     - 4.280 ns
     - 1.052 ns
     - 0.264 ns (377 registers)
   * - ``clk``
     - typ_1p20V_25C
     - 8,430
     - 2.364 ns
     - 2.048 ns
     - 2.709 ns
     - 0.662 ns
     - 0.168 ns
   * - ``clk``
     - fast_1p32V_m40C
     - 8,430
     - 1.628 ns
     - 1.398 ns
     - 1.865 ns
     - 0.468 ns
     - 0.123 ns
   * - ``pclk``
     - slow_1p08V_125C
     - 672
     - 1.224 ns
     - 1.095 ns
     - 1.254 ns
     - 0.158 ns
     - 0.129 ns (650 registers)
   * - ``pclk``
     - typ_1p20V_25C
     - 672
     - 0.773 ns
     - 0.691 ns
     - 0.793 ns
     - 0.102 ns
     - 0.082 ns
   * - ``pclk``
     - fast_1p32V_m40C
     - 672
     - 0.526 ns
     - 0.470 ns
     - 0.543 ns
     - 0.073 ns
     - 0.055 ns

The shift mode reads the same figures. The Liberty views give the clock tree path of each
pin, SRAM clock pins included:

.. list-table:: Clock tree path in the Liberty views (layout clean9, make views, rising edge)
   :header-rows: 1

   * - clock
     - slow, min and max
     - fast, min and max
   * - ``clk``
     - 2.962 and 4.061 ns
     - 1.306 and 1.790 ns
   * - ``pclk``
     - 0.974 and 1.132 ns
     - 0.432 and 0.505 ns

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low,
may be asserted at any time, and are released inside the block through a two-flop
``reset_sync`` of their own clock. The chip needs no synchronizer of its own for them. The
constraints only bound the wire from each reset pin to its synchronizers (one period of its
clock). Each domain also watches the other's reset pin through a ``reset_sync`` of its own
clock, which asserts at once, so a reset of one side is seen by the other before any toggle
that the reset clears.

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
       shows ``STATUS.core_reset`` for the whole reset, refuses ``COMMAND`` writes with
       ``apb_pslverr`` and reports an outstanding command as dropped (result 6). After the
       reset no command starts until a new one is written. BIST requests are ignored during
       the reset, and if ``bist_en`` is still high they may be presented again from the
       eighth cycle after it ends.
   * - ``presetn`` alone
     - The registers return to their reset values, ``busy`` clears and the result reads 0. A
       running command is aborted, sends no candidate and reports no completion. The core
       drains its pipeline for 1,024 cycles before it takes the next command. The record and
       replica stay valid, and words already in the candidate queue still leave. For the
       first four ``pclk`` edges after the release a ``COMMAND`` write is refused.

``test_mode`` bypasses all four reset synchronizers. It must be 0 in function.

Port budgets
============

Every input timed against ``clk`` is registered next to its pin, except ``cand_ready``, and
every output comes from a register, ``cand_data`` and ``cand_valid`` through one gate. The
budgets are the external delays of ``constraints/func.sdc``. What is left inside the block
for a ``clk`` port is the period less the budget and the setup uncertainty of 0.261 ns.

.. list-table:: Port budgets, mode func (slack of layout clean9, sign-off timing)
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
     - +2.340 ns
     - +0.158 ns
   * - replica
     - west
     - ``replica_valid``, ``replica_i``, ``replica_q`` in
     - 3.5 ns on ``clk``
     - +1.734 ns
     - +0.097 ns
   * - replica
     - west
     - ``replica_ready`` out
     - 3.5 ns on ``clk``
     - +3.982 ns
     - +0.314 ns
   * - candidate
     - east
     - ``cand_ready`` in
     - 5.65 ns on ``clk``
     - +0.559 ns
     - +0.225 ns
   * - candidate
     - east
     - ``cand_data`` out, ``cand_valid`` out
     - 5.65 ns on ``clk``
     - +0.875 ns, +1.854 ns
     - +0.248 ns
   * - APB
     - south
     - inputs
     - 8 ns on ``pclk``
     - +4.605 ns
     - +0.114 ns
   * - APB
     - south
     - outputs
     - 8 ns on ``pclk``
     - +10.277 ns
     - +0.172 ns
   * - SRAM BIST
     - south
     - requests in
     - 4.35 ns on ``clk``
     - +0.068 ns
     - +0.264 ns
   * - SRAM BIST
     - south
     - ``bist_rdata`` out
     - 4.35 ns on ``clk``
     - +2.469 ns
     - +0.198 ns
   * - scan, held in function
     - south
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 4.35 ns on ``clk``
     - +2.108 ns, +2.532 ns
     - +0.081 ns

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

``cand_ready`` enters on Metal3 at y = 923.58 um and reaches only six flops in ``peak_sort``:
the two valid flags and the four select copies. A transfer takes place in a cycle where
``cand_valid`` and ``cand_ready`` are both high. The word that was taken is refilled from the
queue in the next cycle from registered state, so the read pointer and the refill never wait
on ``cand_ready``, and words can be taken back to back.

.. list-table:: Candidate port in the Liberty views, against the ``clk`` pin (layout clean9, make views)
   :header-rows: 1

   * - item
     - slow
     - fast
   * - ``cand_ready`` setup
     - -1.742 ns
     - -0.859 ns
   * - ``cand_ready`` hold
     - 2.349 ns
     - 1.102 ns
   * - ``cand_data`` clock to output at 23.4 fF
     - 4.122 to 5.322 ns
     - 1.832 to 2.287 ns
   * - ``cand_valid`` clock to output at 23.4 fF
     - 4.340 to 4.384 ns
     - 1.913 to 1.928 ns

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
BIST enables two cycles later, and ``bist_rdata`` reads 0 during the reset.

Scan
====

Every one of the 9,102 flip-flops is a scan flop, in eight chains kept per clock domain.
Chains are stitched by placement and never end on a synchronizer's first stage.

.. list-table:: Scan chains (layout clean9, make scan-shift)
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

On ``clean9`` the shift mode met setup with +22.005 ns and hold with +0.041 ns in sign-off,
and ``make scan-shift`` shifted 256 bits through each chain of the final netlist with every
bit in place (``SCAN PASS``).

Power
=====

Sign-off computed power on the workload run of the testbench (``test=workload,seed=1``),
which captures a record, loads a replica and runs a search and a zoom pass. The activity
covers the whole run, 134,073 ``clk`` cycles (1,165,903 ns), in mode func at the typical
corner. It comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power on the workload run (layout clean9, typ_1p20V_25C, sign-off ``power``)
   :header-rows: 1

   * - part
     - power
   * - total
     - 80.15 mW (66.8 mA from 1.2 V)
   * - internal
     - 62.37 mW
   * - switching
     - 17.76 mW
   * - leakage
     - 0.020 mW
   * - clock network
     - 37.90 mW
   * - registers
     - 31.98 mW
   * - combinational logic
     - 6.84 mW
   * - SRAM macros
     - 3.43 mW
   * - energy of the run
     - 93,445 nJ

Open items
==========

Sign-off of ``clean9`` passed every check that it ran. The following were not checked:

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
