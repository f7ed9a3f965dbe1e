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

Layout `clean5`, the last one on which every sign-off check ran.

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. Two layouts are the
reference. `clean5` (flow and RTL of `14a3b08`) is the last layout on which every sign-off
check ran: it ended in SIGNOFF FAIL with clock pin slew on 21 pins and three electrical pins
open. `clean7` (flow of `f592207`, brought to `f475f3b` for the step after routing, RTL of
`181a76e`) builds a clock sub-tree for each macro channel and buffers far SRAM pins. It closed
the clock pin slew and every slew and load limit, but its clock tree spreads the register
arrivals twice as wide, which breaks the `clk` port skew and the stage slack spread. Its
netlist could not be read by the netlist checks, because the new buffers drove nets of their
own names (fixed in `377a772`). Those checks were run on a copy of its database with the 754
nets renamed, and pass there. The records are `runs/make_signoff.rst` and
`runs/clock_tree.rst`, and every open item stands in `signoff/pending`. Slack is at
`slow_1p08V_125C` with extracted parasitics and 5% OCV.

| target | required | `clean5` (`14a3b08`) | `clean7` (`f592207`/`f475f3b`) | state |
|---|---|---|---|---|
| core clock | 8.696 ns, setup uncertainty 0.261 ns | setup +0.478 ns, every corner and mode | setup +0.150 ns (renamed copy) | met on both |
| hold, slow and fast | uncertainty 0.05 ns | +0.052 ns | +0.001 ns (renamed copy) | met on both |
| APB clock | 20 ns, asynchronous | `pclk` port skew 0.148 ns against 0.6 | met | closed |
| scan shift | 25 MHz | met in mode `shift`; `make scan-shift` passes all 8 chains | met in mode `shift`; `make scan-shift` passes on the renamed copy, could not compile the netlist of the run | open on `clean7` |
| port budgets | locked limits | `sdc`, `constrained`, `exceptions` pass | pass | closed |
| `clk` port skew | 0.5 ns | 0.225 ns | 0.697 ns, 228 of 377 port registers over | open |
| clock pin slew | 150 ps at typical | 293 ps on 21 of 9,102 pins | 124 ps worst, none over; no tree net across a macro | closed on `clean7` |
| slew and load | Liberty limits | 2 BIST enables at 0.81 and 0.68 ns against 0.595, one net at 327 fF against 300 | none over | closed on `clean7` |
| outline | die at most 3,417,860 um2, 1.6:1 | die 2330.40 x 1466.64 um, 53.0% after global placement | same die, 53.3% after global placement | closed |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | `routing`, `grid` pass | pass | closed |
| static IR drop | 3% per rail | 0.166% VDD, 0.109% VSS | 0.135% (renamed copy) | closed |
| power | recorded | 78.88 mW on the workload run at typical | 78.04 mW (renamed copy) | recorded |
| throughput | 512 cycles per block | 512 | 512 | closed |
| latency, record read to product write | constant, at most 296 | 294 in every block of the runs with a pass | 294 | closed |
| stage slack spread after routing | 1.3 ns | 1.037 ns | 1.669 ns | open on `clean7` |
| DRC, LVS, antenna | no marker | pass | pass | closed |
| equivalence, gate-level bench, crossings | pass | pass | pass on the renamed copy only | open on `clean7` |
| coverage | 90% of lines and branches | 99.6% and 99.6% | same RTL | closed |
| mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30) and 85% (17 of 20) | same | closed |
| four-state reset check | no unknown control output after reset | `XCHECK PASS` | `XCHECK PASS` | closed |
| cell count against the estimate | about 32,000 placed cells | 62,409 logic cells at 256 points (76,695 placed with tree, buffer and hold cells) | | planned at the measured size (`doc/spec.rst`, Size) |

Every macro blocks Metal1 to Metal4 and Metal5 runs east-west, so a clock net whose driver
and loads lie on either side of a macro goes round its end. On `clean5` the tree builder
joined branches below `u_rec1` to leaves in the record channel above it. On `clean7` each
channel's registers hang on a root near the channel mouth, and `make clock-channels` finds no
tree net across a macro. The tree builder, however, balances those roots on its macro tree
and puts a chain of 18 delay buffers ahead of its register tree, so the south-edge port
registers arrive about 0.65 ns after the mean. The next flow builds the tree without the
roots' insertion delay and balances the roots by retapping alone (`runs/clock_tree.rst`).
The control registers need no clone (`make control-fanout`, `doc/handoff.rst`).

The RTL is frozen at commit `181a76e`, with the die of 2330.40 x 1466.64 um (3.418 mm2) and
the core of 2310.24 x 1443.96 um (3.336 mm2). A later RTL change needs a reason from a
report, a review or a failing test.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean checkout of a single
commit that ends in SIGNOFF PASS with the project checks passing, then
`signoff run signoff/e5_acq.toml --release` with nothing open and `make views` with
`make views-check` on that layout. The view flow and its read-back are in place and pass on
`clean5` (`runs/views.rst`).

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
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the project checks |
| `make stage-slack DB=...`, `make xcheck`, `make scan-shift NETLIST=...`, `make clock-channels DB=...` | project checks |
| `make control-fanout`, `make clock-picture DB=... PNG=...` | control register fan-out report, picture of the clock tree over the west column |

`build/` is a scratch folder; a link to a disk with room for several GB is convenient.
