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

Layout `rel11e` of release 1.1.1 (commit `b56e86d`), the same layout as `rel11d` of release
1.1 (commit `20a9be0`). The spare cell clusters over the core are drawn in `runs/spares.png`.

`rel11e` stays the released layout. The RTL on `main` is release 1.2 under development: its
`ID` reads 0xE5AC0120 and nothing else has changed yet. Release 1.2 is to recover power, on the
plan and the figures of `doc/power.rst`. Its testbench is the one on `main` since `6060e41`,
which checks the start and end of every command, back-to-back commands and long idle gaps, and
core resets in a memory test, and whose workload run drives the design exactly as in 1.1.1.

## Releases

| release | commit | layout | verdict | run record |
|---|---|---|---|---|
| 1.1.1 | `b56e86d` | `rel11e` | SIGNOFF PASS with the release bars, every project check passing, the reset rule and white-box runs included | `runs/make_signoff.rst`, `runs/release.rst` |
| 1.1 | `20a9be0` | `rel11d` | SIGNOFF PASS with the release bars, every project check passing | `runs/make_signoff.rst`, `runs/release.rst` |
| 1.0 | `c69b5e1` | `clean10` | SIGNOFF PASS with the release bars | `runs/release.rst` |

A release is named by its commit; git tags are not part of the repository. To build one,
clone the repository, check out its commit
and run `make signoff THREADS=12 SIGNOFF_FLAGS=--release` with an empty `build/`; release
1.0 is rebuilt that way from `c69b5e1` (its ID reads 0xE5AC0100 and it has no spare cells).
The thread count is part of the recipe, since the flow repeats a layout exactly only at the
same count. Release 1.1 adds a metal revision field to `ID` (0xE5AC0110), 150 spare cell
clusters and a metal-only change stage (`doc/spec.rst`, Spare cells and metal fixes;
`doc/handoff.rst`, Metal-only changes), with the outline, ports, memories and latency of 1.0.
Release 1.1.1 is the layout of 1.1, rebuilt byte for byte apart from the GDS time stamps, with
two more project checks in `make signoff` that catch the last two mutants 1.0 left.

## Targets and results

Release 1.1 is signed off. Its layout, `rel11d`, came from one uninterrupted
`make signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean clone of `20a9be0`
(13:23 to 15:09, 1 h 46 min):

    SIGNOFF PASS e5_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every project check passing in the same run (`XCHECK PASS`, `PASS stage slack`,
`SCAN PASS`, `PASS clock channels`, `PASS control fanout`, `SPARE DISTANCE PASS`).
`runs/signoff.csv` holds the figures of `signoff run --record` on the same layout, and
`make views` and `make views-check` passed on it (`runs/release.rst`). `rel11d` repeats the
placement and base layers of `rel11`, the first 1.1 release run (`822d79d`), and every figure
that sign-off reports; `rel11` failed `parasitics` on one spare tie net, `spare_134_low`, which
extracted in two pieces, and the round after routing now routes such nets again in a session
of its own (`runs/make_signoff.rst`). `.ci/run` passed as a whole at `b52bee4`, at `d0edc75`
and, with the reset rule and white-box runs, at `7b8fae2` and `9f419f1`, and with the
testbench for 1.2 at `447d3d9` and `dc1ca76`, each in a fresh clone with an empty `HOME`
(`runs/ci_flow.rst`). Slack is at `slow_1p08V_125C` with
extracted parasitics and 5% OCV unless a row names another corner.

Release 1.1.1 came from the same command in a clean clone of `b56e86d` (layout `rel11e`,
17:08 to 18:48, 1 h 40 min) with `SIGNOFF PASS e5_acq: 29 passed`, every project check
passing, `RESET RULE PASS` and `WHITEBOX PASS: 12 runs` among them, and every sign-off figure
of the 1.1 column below. Its record run wrote the committed `runs/signoff.csv` again, and
`make views` and `make views-check` passed on it.

| target | required | 1.0 (`clean10`, `c69b5e1`) | 1.1 (`rel11d`, `20a9be0`) | state of 1.1 |
|---|---|---|---|---|
| core clock | 8.696 ns, setup uncertainty 0.261 ns | setup +0.068 ns | setup +0.504 ns | met |
| hold, fast and slow | uncertainty 0.05 ns | +0.041 ns at fast, +0.160 ns at slow | +0.019 ns at fast, +0.149 ns at slow | met, worse |
| APB clock | 20 ns, asynchronous | `pclk` port skew 0.129 ns against 0.6 | 0.142 ns | met |
| scan shift | 25 MHz | setup +22.0 ns, `make scan-shift` passes | setup +21.0 ns, `SCAN PASS` | met |
| `clk` port skew | 0.5 ns | 0.264 ns | 0.168 ns | met |
| clock pin slew | 150 ps at typical | 88 ps | 73 ps | met |
| static IR drop | 3% per rail | 0.110% | 0.126% | met, worse |
| power | recorded | 80.15 mW (clock 37.90) | 80.80 mW (clock 38.54) | recorded, higher |
| utilization | outline frozen, 52% at the start | 59.6%, 1,283,314 um2 of cells | 60.5%, 1,310,752 um2 of cells, spares included | recorded, higher |
| stage slack spread after routing | 1.3 ns | 0.985 ns | 1.161 ns | met, worse |
| spare cells | within about 100 um of every logic cell | none | 150 clusters of twelve cells, 95.2 um at most, 2.41% of the logic cells | met |
| metal revision field | in `ID` | none | `ID[3:0]`, four tie cells, 0xE5AC0110 | met |
| DRC, LVS, antenna | no marker | pass | pass | met |
| parasitics | every loaded net extracted | pass | pass, 78,084 loaded nets | met |
| equivalence, gate-level bench, crossings | pass | pass | pass | met |
| coverage | 90% of lines and branches | 99.60% and 99.59% | 99.65% and 99.63% | met |
| mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30), 85% (17 of 20) | 90% (27 of 30), 90% (18 of 20) | met |
| four-state reset check | no unknown control output after reset | `XCHECK PASS` | `XCHECK PASS` | met |
| throughput, latency | 512 cycles per block, at most 296 | 512, 294 | 512, 294 | met |

Where 1.1 is worse, the causes are these. The 1,800 spare cells add 24,767 um2, most of the
0.9 points of utilization, and the rest is repair. Power and IR drop follow the clock tree,
which draws 0.64 mW more (`clock_power_mw` 38.54 against 37.90) after the spares moved the
placement it was built on, and the worst drop moves with it. The worst hold path at fast is a
scan hop (`u_code_mult.buf_i[8]` to the scan input of `u_resampler.u_farrow.y_q[2]`), whose
0.05 ns margin from repair at global route shrank to 0.019 ns once extracted. The stage slack
spread grew because its lowest stage, butterfly_2 at 2.452 ns, came out 0.18 ns below 1.0's
lowest (twiddle_1_coefficient at 2.633 ns); it stays inside the 1.3 ns limit.

The seven mutants that 1.0 left are answered in `tb/README.rst` and `runs/mutants.rst`: two
are caught by new bench checks, three are proven equivalent under the specification's reset
rules by `tests/mutants/prove` (sign-off's own proof step, at about a minute, still lists them
as survivors), and two are caught by project checks of rules that the specification states.
The reset rule (`make reset-rule`) finds the unreset register of the transform's stage 2
delay, and the white-box runs (`make whitebox`), which wrap the testbench with checks on the
nine SRAM wrapper read ports, catch the `u_fftd64` read register that loads without a read.
Sign-off's own mutants check runs only its testbench, which may not look inside the design, so
it would still count those two as survivors if it drew them. Two metal-only changes were tried on the 1.1 base (`runs/eco_trial.rst`), neither released:
an inverted status bit through a spare inverter, and a status bit registered through a spare
flop whose clock and reset come from nets with room below the fanout limit of 8. Both set
metal revision bit 0. On both, base layers equal, DRC, LVS, equivalence with the patched RTL
and the frozen layout passed; the flop trial also passed `clocks`, `electrical`, `slack`,
`crossings` and `parasitics`. That answers design review item M2 (the spare flop's clock and
reset fanout); the fallback through a spare `buf_4` was not exercised. M5 (no slack kept for
fixes) stays open: the flop trial lost 5 ps on the base's worst hold path (+0.014 ns at fast)
where the router moved wires far from the change. K5 and K7 of the 1.0 review also stay
listed in `doc/design_review.rst`.

On `main` since 1.1.1: the power breakdown of `rel11e` by unit, clock tree kind and phase
(`make power`, within 0.17% of sign-off's figure), the register-bank activity of the RTL
(`make power-gating`), the release 1.2 plan with its trials and review, `ID` 0xE5AC0120, and
the testbench for 1.2. Open for 1.2: the power steps themselves, none of which is built yet,
with the hold cost of the tree after the dead cells go and the exact and coarse bank gates of
review items G1 and G2.

Closed in release 1.1: every target of the table above, the spare clusters and the metal
revision field, the metal-only stage with its base-layer check, fingerprint and two trials,
design review items M1, M2, M3 and M4, and CI. Closed in release 1.1.1: the last two of the
seven mutants that 1.0 left. Open: design review items M5, K5 and K7, and what the sign-off does not
cover, listed in `doc/integration.rst` (Open items): capture-mode timing and test patterns,
IR drop with the chip's own grid, density, the kit's extra rules and the SRAMs' insides in DRC,
and a typical-corner Liberty view, and `bist_mux`'s sampling of the core reset as data, found
by reading the RTL. `signoff/pending` is empty.

The RTL was frozen at commit `181a76e`, with the die of 2330.40 x 1466.64 um (3.418 mm2) and
the core of 2310.24 x 1443.96 um (3.336 mm2). The one RTL change since then is the metal
revision field of release 1.1, which a metal-only change needs; it changes no port, memory,
latency or outline.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), hand-off note (`handoff.rst`), design review (`design_review.rst`), power and the release 1.2 plan (`power.rst`) |
| `rtl/` | SystemVerilog, one module per file; `sincos_rom.sv` and `fft_twiddle_rom.sv` are generated by `model/gen_tables.py` |
| `model/` | bit-exact reference model, table and case generators, self-check |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `tests/unit/` | unit benches against the model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | ORFS configuration and this block's floorplan, pin, power grid, scan, spare cell, clock, routing and metal-only change scripts |
| `scripts/` | outline derivation, CI checks, stage slack spread, four-state reset check, scan shift simulation, reset rule, clock channel and control fan-out reports, spare distance, base-layer comparison, view read-back, power breakdown and register activity (`scripts/power/`) |
| `eco/` | metal-only change lists with their RTL patches, and the fingerprint of the released base |
| `tests/eco/` | probe of the metal-only change procedures on a routed base |
| `tests/whitebox/` | the top-level testbench wrapped with checks on the SRAM wrappers inside the design |
| `tests/mutants/` | the mutants that 1.0's sign-off left, as patches, with the runs that catch them and the proofs of the equivalent ones |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Power

Release 1.1.1 draws 80.80 mW on the testbench's workload run (`rel11e`, sign-off `power`):
38.54 mW of clock network and 31.98 mW of registers, almost all of it clock pin power.
`make power` splits this by unit, class, clock tree kind and phase of the run. Half the run is
the capture of the record, where the block draws 44.3 mW and the capture unit 4.2 mW of it;
the rest is the free-running clock domain (peak sort, BIST multiplexer, sequencer, APB
registers), a tree built entirely of `buf_16`, and 4.0 mW of tree cells that drive nothing.
The plan for release 1.2 rests on two trials taken to the clock tree step
(`runs/power_trials.rst`): a tree of `buf_8` without dummy loads or dead cells (63.6 mW
projected, 21.4 mW of clock) and clock gates over the register banks that share an enable
(41.4 mW, 14.0 mW of clock). A `buf_8` tree with `buf_4` leaves keeps the clock pin slew at
the slow corner (130 ps) and comes to 60.3 mW, at a cost in hold after the dead cells go, and
39.7 mW with the bank gates. The target for 1.2 is about 41 mW and 13 mW of clock. The figures
are from commits `60d6af9` to the trial record of `t2c`; the plan's review is in
`doc/design_review.rst` (G1 to G5).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD,
KLayout, Magic, Netgen, Python 3 and GNU make. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state reset check, reset rule, white-box runs, flow to global placement with its checks and `signoff run --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow, one saved database per stage in `build/flow` |
| `make views`, `make views-check` | hand-off views in `build/views`, and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the project checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` (the two cannot be combined) |
| `make stage-slack DB=...`, `make xcheck`, `make scan-shift NETLIST=...`, `make clock-channels DB=...` | project checks |
| `make reset-rule`, `make whitebox` | asynchronous reset of every flop of the RTL, and the twelve runs of the testbench with checks on the SRAM wrapper read ports |
| `make control-fanout`, `make port-registers DB=... SPEF=...` | control register fan-out report, clock arrival of the port registers against the mean |
| `make clock-picture DB=... PNG=...`, `make layout-picture DB=... PNG=...` | picture of the clock tree over the west column, picture of a layout |
| `make spare-distance DB=...`, `make spare-picture DB=... PNG=...` | distance of every logic cell to a complete spare cluster (limit 100 um), and its picture |
| `make eco CHANGES=eco/NAME.tcl` | metal-only change of the routed base: `eco-metal` (reconnection, reroute, GDS, base-layer check), `eco-synth` (patched RTL) and `eco-signoff` |
| `make base-layers BASE_GDS=... NEW_GDS=...`, `make base-fingerprint` | base layers of two GDS files compared flat; fingerprint of the released base |
| `DB=... openroad -exit -no_init tests/eco/net_with_room.tcl` | probe of the change-list procedure that finds a clock or reset net with room for a spare flop |
| `tests/mutants/run`, `tests/mutants/prove` | the 1.0 survivors caught by the bench or a project check, and the equivalence proofs |
| `make power POWER_SIGNOFF=...`, `make power POWER_ODB=... POWER_NAME=...` | power of a signed-off layout, or of a scratch database at the placement estimate, by unit, class, clock tree kind and phase of the workload run |
| `make power-gating` | share of edges at which each register bank of the RTL changes, and the gate enables by phase |
| `runs/power_trials/run TRIAL PLACED OUT` | the release 1.2 power trials to the clock tree step (`t1`, `t1b`, `t2`) |

`build/` is a scratch folder; a link to a disk with room for several GB is convenient.
