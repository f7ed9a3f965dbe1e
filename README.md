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

`rel11e` stays the released layout. The RTL and flow on `main` are release 1.2, which recovers
power: a clock tree of `buf_8` with `buf_4` leaves and nothing that drives no sink, and 26 clock
gates over register banks in the RTL (`doc/power.rst`, Release 1.2 as built; `doc/spec.rst`,
Clocks and scan). Its `ID` reads 0xE5AC0120. Release 1.2 is not signed off yet: its first
release run, `rel12b` (commit `10ef1f1`), draws 42.93 mW on the workload run against the
45.0 mW goal (80.80 mW in 1.1.1). It failed setup, one SRAM pin slew and port skew, which the
flow on `main` since then addresses but has not yet taken through routing, the mutants bar,
which the locked testbench cannot raise, and two project checks, the stage slack spread and
the spare distance (`runs/release.rst`, Release 1.2 candidate).
Its clock gates and their sub-trees are drawn in `runs/gate_tree_rel12b.png`, its layout in
`runs/routed_rel12b.png`.

## Releases

| release | commit | layout | verdict | run record |
|---|---|---|---|---|
| 1.2 (candidate) | `10ef1f1` | `rel12b` | SIGNOFF FAIL: setup -0.018 ns, one SRAM pin slew, `clk` and `pclk` port skew, mutants 25 of 30; stage slack spread and spare distance failed among the project checks; not released | `runs/release.rst`, `runs/make_signoff.rst` |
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

| target | required | 1.0 (`clean10`, `c69b5e1`) | 1.1 and 1.1.1 (`rel11d`, `rel11e`) | 1.2 candidate (`rel12b`, `10ef1f1`) | state of 1.2 |
|---|---|---|---|---|---|
| power on the workload run, typical | at most 45.0 mW from 1.2, recorded before | 80.15 mW | 80.80 mW | 42.93 mW | met |
| clock network power | recorded | 37.90 mW | 38.54 mW | 12.54 mW | recorded |
| power window | the whole run, at least 1,160,000 ns | whole run | 1,165,903 ns | 1,165,903 ns | met |
| core clock | 8.696 ns, setup uncertainty 0.261 ns, 5% OCV | setup +0.068 ns | setup +0.504 ns | setup -0.018 ns | missed, fixed on `main`, not re-run |
| hold, fast and slow | uncertainty 0.05 ns; at fast at least 1.1's +0.019 ns | +0.041 ns at fast, +0.160 ns at slow | +0.019 ns at fast, +0.149 ns at slow | +0.021 ns at fast, +0.106 ns at slow | met |
| APB clock | 20 ns, asynchronous | `pclk` port skew 0.129 ns against 0.6 | 0.142 ns | 0.632 ns | missed; 0.280 ns on the routed `g3` with the fix on `main` |
| scan shift | 25 MHz | setup +22.0 ns, `make scan-shift` passes | setup +21.0 ns, `SCAN PASS` | `SCAN PASS`, eight chains | met |
| `clk` port skew | 0.5 ns | 0.264 ns | 0.168 ns | 0.504 ns | missed; 0.360 ns on the routed `g3` with the fix on `main` |
| clock pin slew | 150 ps at typical | 88 ps | 73 ps | 127 ps | met |
| SRAM pin slew | the Liberty limits | met | met | `u_zoom1.u_mem/A_MEN` 0.608 ns against 0.595 | missed, fixed on `main`, not re-run |
| static IR drop | 3% per rail | 0.110% | 0.126% | 0.097% | met |
| utilization | outline frozen, 52% at the start | 59.6%, 1,283,314 um2 of cells | 60.5%, 1,310,752 um2 of cells, spares included | 58.2%, 1,235,960 um2 of cells | recorded, lower |
| hold buffers | recorded | 1,793 | 1,865 | 2,600 | recorded, higher |
| clock tree cells | recorded | 2,786 (493 dummy loads), 6 gates | 2,837 (523 dummy loads), 6 gates | 2,624, no dummy load, 32 gates | recorded |
| stage slack spread after routing | 1.3 ns | 0.985 ns | 1.161 ns | 1.339 ns (twiddle_3_reduce 2.242 ns) | missed, open |
| spare cells | within about 100 um of every logic cell | none | 150 clusters of twelve cells, 95.2 um at most, 2.41% of the logic cells | cluster 122 rewired by the round after routing, 157.4 um at most | missed, open |
| metal revision field | in `ID` | none | `ID[3:0]`, four tie cells, 0xE5AC0110 | 0xE5AC0120 | met |
| DRC, LVS, antenna | no marker | pass | pass | pass | met |
| parasitics | every loaded net extracted | pass | pass, 78,084 loaded nets | pass | met |
| equivalence, gate-level bench, crossings | pass | pass | pass | pass | met |
| coverage | 90% of lines and branches | 99.60% and 99.59% | 99.65% and 99.63% | pass | met |
| mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30), 85% (17 of 20) | 90% (27 of 30), 90% (18 of 20) | 83.3% (25 of 30), control logic passed | missed, listed in `signoff/pending` |
| bank gates | no change at a closed edge; coarse gates proved | | | `GATE CHECK PASS`, `GATE PROOF PASS` (5 proofs) at `8b4bdf3` | met |
| four-state reset check | no unknown control output after reset | `XCHECK PASS` | `XCHECK PASS` | `XCHECK PASS` | met |
| throughput, latency | 512 cycles per block, at most 296 | 512, 294 | 512, 294 | 512, 294 | met |

Releases 1.0, 1.1 and 1.1.1 were signed against the limits of their time, which had no power
goal: power was recorded only. From 1.2 the locked limits add `power_mw` at most 45.0 and
`workload_ns` at least 1,160,000 (`signoff/e5_acq.limits.toml`, commit `40e7b2c`), and 1.2 is
judged against them.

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

On `main` since 1.1.1: the power breakdown of `rel11e` (`make power`), the register-bank
activity of the RTL (`make power-gating`), and release 1.2 itself. Its clock tree and bank
gates, the flow changes they needed and the choice of `buf_4` leaves are in `doc/power.rst`
(Release 1.2 as built) and `runs/power_release.rst`; its design review found G6 to G8
(`doc/design_review.rst`), all fixed but the chain ends of G8, which the flow fixed after
`rel12b`. `make gate-check` and `make gate-proof` check the bank gates, both in `make signoff`
and CI, and each was seen to fail on a scratch RTL change (`runs/check_scripts.rst`).

Closed for 1.2: the power goal (42.93 mW on `rel12b`, sign-off `power`), clock power (12.54 mW),
hold at fast at least 1.1's (+0.021 ns), clock pin slew, IR drop, DRC, LVS, equivalence and
the gate-level bench with the gates in the RTL. Open for 1.2, all from `rel12b` at `10ef1f1`:
setup at slow (-0.018 ns) and one SRAM pin slew, both from the round after routing, which
now extracts once more after its own route, sizes the drivers of slew and load violators and
repairs setup there (`176f763`, `09dc8d8`; the sizing was seen to fix the SRAM pin on `g2c`,
the setup repair has not run yet); `clk` and
`pclk` port skew (0.504 and 0.632 ns), which the tap changes of `5b5deb1`, `fb175f0` and
`3c12cc7` bring to 0.235 and 0.257 ns at the tree step of `g3` and to 0.360 and 0.280 ns on its
routed database, before the round after routing; the mutants bar (25 of 30 against 26), which the locked testbench cannot raise
(`signoff/pending`); the stage slack spread (1.339 ns against 1.3); the spare distance, which
fails because the round after routing moved a spare input of cluster 122 to another tie net
of its cluster to get its tie net extracted in one piece (`runs/make_signoff.rst`); a `runs/signoff.csv` written from a 1.2 layout, which the next release
run must compare with; the metal-only trials of `runs/eco_trial.rst` on the 1.2 layout, which
need the released layout and were not run. Release 1.2 needs a fix of the spare tie net that
keeps the cluster's wiring, one more flow run at the commit after it, `signoff run --record`
on that run, and then the uninterrupted release run.

Closed in release 1.1: every target of the 1.1 column above, the spare clusters and the metal
revision field, the metal-only stage with its base-layer check, fingerprint and two trials,
design review items M1, M2, M3 and M4, and CI. Closed in release 1.1.1: the last two of the
seven mutants that 1.0 left. Open: design review items M5, K5 and K7, and what the sign-off
does not cover, listed in `doc/integration.rst` (Open items): capture-mode timing and test
patterns, IR drop with the chip's own grid, density, the kit's extra rules and the SRAMs'
insides in DRC, and a typical-corner Liberty view, and `bist_mux`'s sampling of the core
reset as data, found by reading the RTL. `signoff/pending` holds the mutants row of 1.2.

The RTL was frozen at commit `181a76e`, with the die of 2330.40 x 1466.64 um (3.418 mm2) and
the core of 2310.24 x 1443.96 um (3.336 mm2). The RTL changes since then are the metal
revision field of release 1.1 and the bank clock gates of release 1.2, which change no port,
memory, latency or outline.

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
| `scripts/` | outline derivation, CI checks, stage slack spread, four-state reset check, scan shift simulation, reset rule, clock channel and control fan-out reports, spare distance, base-layer comparison, view read-back, power breakdown and register activity (`scripts/power/`), bank gate check and proof (`scripts/gates/`), clock gate picture |
| `eco/` | metal-only change lists with their RTL patches, and the fingerprint of the released base |
| `tests/eco/` | probe of the metal-only change procedures on a routed base |
| `tests/whitebox/` | the top-level testbench wrapped with checks on the SRAM wrappers inside the design |
| `tests/mutants/` | the mutants that 1.0's sign-off left, as patches, with the runs that catch them and the proofs of the equivalent ones |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Power

Release 1.1.1 draws 80.80 mW on the testbench's workload run (`rel11e`, sign-off `power`):
38.54 mW of clock network and 31.98 mW of registers, almost all of it clock pin power, from a
tree built entirely of `buf_16` and from the free-running clock domain (peak sort, BIST
multiplexer, sequencer, APB registers), which no gate stopped (`doc/power.rst`). Release 1.2
builds the tree of `buf_8` with `buf_4` leaves, without dummy loads and without cells that
drive nothing, and adds 26 clock gates over the register banks in the RTL. Its candidate
layout `rel12b` draws 42.93 mW (sign-off `power`, the whole run at typical), 12.54 mW of it in
the clock network; at the tree step the capture phase fell from 44.3 to 11.4 mW
(`runs/power_release.rst`). `make power` splits a layout's power by unit, class, clock tree
kind and phase of the run.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator 5, Icarus Verilog, OpenROAD,
KLayout, Magic, Netgen, Python 3 and GNU make. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state reset check, reset rule, white-box runs, bank gate check and proof, flow to global placement with its checks and `signoff run --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow, one saved database per stage in `build/flow` |
| `make views`, `make views-check` | hand-off views in `build/views`, and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the project checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` (the two cannot be combined) |
| `make stage-slack DB=...`, `make xcheck`, `make scan-shift NETLIST=...`, `make clock-channels DB=...` | project checks |
| `make reset-rule`, `make whitebox` | asynchronous reset of every flop of the RTL, and the twelve runs of the testbench with checks on the SRAM wrapper read ports |
| `make control-fanout`, `make port-registers DB=... SPEF=... CLOCK=...` | control register fan-out report, clock arrival of the port registers of `clk` or `pclk` against the mean |
| `make clock-picture DB=... PNG=...`, `make layout-picture DB=... PNG=...` | picture of the clock tree over the west column, picture of a layout |
| `make spare-distance DB=...`, `make spare-picture DB=... PNG=...` | distance of every logic cell to a complete spare cluster (limit 100 um), and its picture |
| `make eco CHANGES=eco/NAME.tcl` | metal-only change of the routed base: `eco-metal` (reconnection, reroute, GDS, base-layer check), `eco-synth` (patched RTL) and `eco-signoff` |
| `make base-layers BASE_GDS=... NEW_GDS=...`, `make base-fingerprint` | base layers of two GDS files compared flat; fingerprint of the released base |
| `DB=... openroad -exit -no_init tests/eco/net_with_room.tcl` | probe of the change-list procedure that finds a clock or reset net with room for a spare flop |
| `tests/mutants/run`, `tests/mutants/prove` | the 1.0 survivors caught by the bench or a project check, and the equivalence proofs |
| `make power POWER_SIGNOFF=...`, `make power POWER_ODB=... POWER_NAME=...` | power of a signed-off layout, or of a scratch database at the placement estimate, by unit, class, clock tree kind and phase of the workload run |
| `make power-gating` | share of edges at which each register bank of the RTL changes, and the gate enables by phase |
| `make gate-check`, `make gate-proof` | every testbench run with a monitor on each clock gate's bank (gates as built, then coarse gates held open), and the proofs that each coarse bank holds at closed edges |
| `make gate-tree-picture DB=... PNG=...` | picture of the die with every clock gate and its own sub-tree |
| `runs/power_trials/run TRIAL PLACED OUT` | the release 1.2 power trials to the clock tree step (`t1`, `t1b`, `t2`) |

`build/` is a scratch folder; a link to a disk with room for several GB is convenient.
