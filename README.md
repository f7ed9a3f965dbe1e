# e5_acq

`e5_acq` is the acquisition engine of a Galileo E5 receiver: one flat hard macro in IHP
SG13G2 that captures a record of 64 blocks of 128 E5 baseband samples, correlates every
block against a stored AltBOC replica through a 256-point FFT, its product with the
conjugate replica spectrum and an inverse FFT, and resolves fine Doppler for eight chosen
code phases with a 64-point FFT across the blocks. The eight best candidates leave on a
valid/ready port for the tracking channels. The core runs at 115 MHz, an APB slave at
50 MHz, and eight SRAM macros hold the record, the transform delays, the replica spectrum,
the products and the zoom values.

![routed layout](runs/routed.png)

Layout `clean10`, the release 1.0 layout.

## Targets and results

The block is signed off. `make signoff THREADS=12 SIGNOFF_FLAGS=--release` in a fresh clone
of commit `c69b5e1`, one uninterrupted run from synthesis to GDS (layout `clean10`, 22:36
to 00:36), ended in

    SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every project check passing in the same run (`XCHECK PASS`, `PASS stage slack`,
`SCAN PASS`, `PASS clock channels`, `PASS control fanout`). `signoff/pending` is empty.
`clean10` rebuilt layout `clean9` exactly: every figure of its report equals `clean9`'s
(the RTL simulation time aside), and `clean9` was first signed off in a checkout of
`5554966` from the build of `clean8` with its round after routing run again. The records are
`runs/make_signoff.rst`, `runs/release.rst` and `runs/clock_tree.rst`. Slack is at
`slow_1p08V_125C` with extracted parasitics and 5% OCV unless a row names another corner.
Each figure below is from the run of `clean10`.

| target | required | `clean10` (`c69b5e1`) | state |
|---|---|---|---|
| core clock | 8.696 ns, setup uncertainty 0.261 ns | setup +0.068 ns, every corner and mode | closed |
| hold, slow and fast | uncertainty 0.05 ns | +0.041 ns at fast, +0.160 ns at slow | closed |
| APB clock | 20 ns, asynchronous | `pclk` port skew 0.129 ns against 0.6 | closed |
| scan shift | 25 MHz | setup +22.0 ns and hold +0.041 ns in mode `shift`; `make scan-shift` passes all 8 chains | closed |
| port budgets | locked limits | `sdc`, `constrained`, `exceptions` pass | closed |
| `clk` port skew | 0.5 ns | 0.264 ns at slow, 0 of 377 port registers over | closed |
| clock pin slew | 150 ps at typical | 88 ps worst, no tree net across a macro | closed |
| slew, load and fanout | Liberty limits, fanout 8 | none over | closed |
| outline | die at most 3,417,860 um2, 1.6:1 | die 2330.40 x 1466.64 um, 59.6% of the core in cells and macros | closed |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | `routing`, `grid` pass | closed |
| static IR drop | 3% per rail | 0.110% | closed |
| power | recorded | 80.15 mW on the workload run at typical | recorded |
| throughput | 512 cycles per block | 512 | closed |
| latency, record read to product write | constant, at most 296 | 294 in every block of the runs with a pass | closed |
| stage slack spread after routing | 1.3 ns | 0.985 ns | closed |
| DRC, LVS, antenna | no marker | pass | closed |
| equivalence, gate-level bench, crossings | pass | pass | closed |
| coverage | 90% of lines and branches | 99.6% and 99.6% | closed |
| mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30) and 85% (17 of 20) | closed |
| four-state reset check | no unknown control output after reset | `XCHECK PASS` | closed |
| cell count against the estimate | about 32,000 placed cells | 62,409 logic cells at 256 points (77,361 placed with tree, buffer and hold cells) | planned at the measured size (`doc/spec.rst`, Size) |

Every macro blocks Metal1 to Metal4 and Metal5 runs east-west, so the clock tree gives each
macro channel a sub-tree of its own from a root near the channel mouth. The registers on
port paths hang on roots of their own, and each clock gate is moved along its parent tree so
that its registers arrive at the block's mean clock arrival, which the port budgets count
from (`doc/spec.rst`, Clocks and scan). The control registers need no clone
(`make control-fanout`, `doc/handoff.rst`).

What is open: `runs/signoff.csv` holds the figures of a `signoff run --record` of `clean9`
(`runs/release.rst`), which equal `clean10`'s; the sign-off command does not take
`--record` together with `--release`, and no separate record run of `clean10` was made.
The design review of the clock plan leaves one
case open (K5 in `doc/design_review.rst`): the capture sample registers find no early tap
behind their clock gate and sit 0.26 ns after the mean at slow, inside the 0.5 ns window.
What the sign-off does not check (capture-mode timing, the chip grid's vias, DRC inside the
SRAMs and the kit's extra rules) is listed in `doc/integration.rst`, Open items.

The RTL is frozen at commit `181a76e`, with the die of 2330.40 x 1466.64 um (3.418 mm2) and
the core of 2310.24 x 1443.96 um (3.336 mm2). A later RTL change needs a reason from a
report, a review or a failing test.

## Release 1.0

Release 1.0 is commit `c69b5e1`, tagged `v1.0`. From a clean clone of it, `make signoff
THREADS=12 SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with nothing open and every project
check passing, and `make views` with `make views-check` then built and read back the GDS,
LEF, netlist, Liberty at `slow_1p08V_125C` and `fast_1p32V_m40C`, SPEF and SDC in the same
clone (`views-check PASS`). The hand-off is described in `doc/handoff.rst` and
`doc/integration.rst`, whose figures are those of `clean9`, equal to `clean10`'s. The
commands, verdict lines and times are in `runs/release.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), hand-off note (`handoff.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `sincos_rom.sv` and `fft_twiddle_rom.sv` are generated by `model/gen_tables.py` |
| `model/` | bit-exact reference model, table and case generators, self-check |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `tests/unit/` | unit benches against the model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | ORFS configuration and this block's floorplan, pin, power grid, scan, clock and routing scripts |
| `scripts/` | outline derivation, CI checks, stage slack spread, four-state reset check, scan shift simulation, clock channel and control fan-out reports, view read-back |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD,
KLayout, Magic, Netgen, Python 3 and GNU make. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state reset check, flow to global placement with its checks and `signoff run --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow, one saved database per stage in `build/flow` |
| `make views`, `make views-check` | hand-off views in `build/views`, and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the project checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` (the two cannot be combined) |
| `make stage-slack DB=...`, `make xcheck`, `make scan-shift NETLIST=...`, `make clock-channels DB=...` | project checks |
| `make control-fanout`, `make port-registers DB=... SPEF=...` | control register fan-out report, clock arrival of the port registers against the mean |
| `make clock-picture DB=... PNG=...`, `make layout-picture DB=... PNG=...` | picture of the clock tree over the west column, picture of a layout |

`build/` is a scratch folder; a link to a disk with room for several GB is convenient.
