# e5_acq

`e5_acq` is the acquisition engine of a Galileo E5 receiver: one flat hard macro in IHP
SG13G2 that captures a record of 64 blocks of 128 E5 baseband samples, correlates every
block against a stored AltBOC replica through a 256-point FFT, its product with the
conjugate replica spectrum and an inverse FFT, and resolves fine Doppler for eight chosen
code phases with a 64-point FFT across the blocks. The eight best candidates leave on a
valid/ready port for the tracking channels. The core runs at 115 MHz, an APB slave at
50 MHz, and eight SRAM macros hold the record, the transform delays, the replica spectrum,
the products and the zoom values.

![routed layout](runs/routed_m2.png)

Layout `m2` of `main` holds the RTL of release 1.2 (bank clock gates, `ID` 0xE5AC0120) with
the reset crossing mend. Its clock gates and their sub-trees are drawn
in `runs/gate_tree_m2.png`. The released layout stays `rel11e` of release 1.1.1 (commit
`b56e86d`, `runs/routed.png`).

`main` is signed off on `m2`: `make signoff THREADS=12` in a clean clone of `90e0f5c`, with
an empty `build/`, rebuilt every level to the GDS, the round after routing included, and ended

    SIGNOFF PASS e5_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every project check of the same run passing (`XCHECK PASS`, `RESET RULE PASS`,
`RESET CROSSINGS PASS`, `WHITEBOX PASS: 12 runs`, `GATE CHECK PASS`, `GATE PROOF PASS`,
`PASS stage slack` at 1.177 ns, `SCAN PASS`, `PASS clock channels`, `PASS control fanout`,
`SPARE DISTANCE PASS`); record in `runs/make_signoff.rst`, Commit 90e0f5c. The release bars
were not applied: `m2` is not a release.

The mend on `main` (`runs/reset_crossings.rst`): each domain sees the other's reset only
through its synchronized alive flag, since the two reset views that were read as data could
split the flops that read them; the APB side stages the core's status words until `busy` falls;
a pass's list copy and an abort never share a cycle, so a pass ends with result 1 and its
words or with result 2 and none; `STATUS.waiting` is set only for a pass that waits; and an APB
reset in the drain of a memory-test abort cancels its result 2. `make reset-crossings` checks
the reset-domain crossings of the RTL, which sign-off does not judge, and the design review of
the change is R1 to R6 of `doc/design_review.rst`.

## Releases

| release | commit | layout | verdict | run record |
|---|---|---|---|---|
| `main`, not released | `90e0f5c` | `m2` | SIGNOFF PASS without the release bars, every project check passing, in one `make signoff THREADS=12` from a clean clone | `runs/make_signoff.rst`, `runs/reset_crossings.rst` |
| 1.2 (candidate) | `10ef1f1` | `rel12b` | SIGNOFF FAIL: setup -0.018 ns, one SRAM pin slew, `clk` and `pclk` port skew, mutants 25 of 30; stage slack spread and spare distance failed among the project checks; not released | `runs/release.rst`, `runs/make_signoff.rst` |
| 1.1.1 | `b56e86d` | `rel11e` | SIGNOFF PASS with the release bars, every project check passing, the reset rule and white-box runs included | `runs/make_signoff.rst`, `runs/release.rst` |
| 1.1 | `20a9be0` | `rel11d` | SIGNOFF PASS with the release bars, every project check passing | `runs/make_signoff.rst`, `runs/release.rst` |
| 1.0 | `c69b5e1` | `clean10` | SIGNOFF PASS with the release bars | `runs/release.rst` |

A release is named by its commit; git tags are not part of the repository. To build one,
clone the repository, check out its commit and run
`make signoff THREADS=12 SIGNOFF_FLAGS=--release` with an empty `build/`; release 1.0 is
rebuilt that way from `c69b5e1` (its ID reads 0xE5AC0100 and it has no spare cells). The
thread count is part of the recipe, since a layout is repeated exactly at the same count;
the databases of `m2` came out equal at eleven and twelve threads up to the routed and filled
database and at ten and twelve in the round after routing, which is not assured for other
counts. Release 1.1 adds a metal revision field to `ID` (0xE5AC0110), 150 spare cell clusters
and a metal-only change stage (`doc/spec.rst`, Spare cells and metal fixes;
`doc/handoff.rst`, Metal-only changes), with the outline, ports, memories and latency of 1.0.
Release 1.1.1 is the layout of 1.1, rebuilt byte for byte apart from the GDS time stamps, with
two more project checks in `make signoff`. The metal-only trial change lists in `eco/`
(`trial.tcl`, `trial_flop.tcl`) and `eco/base.fingerprint` belong to the 1.1.1 base: they run
with `make eco` at `b56e86d` on `rel11e` (`runs/eco_trial.rst`). The later `trial_flop.tcl` on
`main` takes its clock leaf from the free-running APB read data registers of the gated tree and
has not run on a layout of `main`.

## Targets and results

Slack is at `slow_1p08V_125C` with extracted parasitics and 5% OCV unless a row names another
corner. The 1.1 column holds `rel11d`'s figures, which `rel11e` repeats. The `m2` column is
the `make signoff THREADS=12` run of `90e0f5c` from a clean clone.

| target | required | 1.0 (`clean10`, `c69b5e1`) | 1.1 and 1.1.1 (`rel11d`, `rel11e`) | 1.2 candidate (`rel12b`, `10ef1f1`) | `main` (`m2`) |
|---|---|---|---|---|---|
| power on the workload run, typical | at most 45.0 mW from 1.2, recorded before | 80.15 mW | 80.80 mW | 42.93 mW | 43.29 mW |
| clock network power | recorded | 37.90 mW | 38.54 mW | 12.54 mW | 12.86 mW |
| power window | the whole run, at least 1,160,000 ns | whole run | 1,165,903 ns | 1,165,903 ns | 1.1659e6 ns, the whole run |
| core clock | 8.696 ns, setup uncertainty 0.261 ns, 5% OCV | setup +0.068 ns | setup +0.504 ns | setup -0.018 ns | setup +0.019 ns (`bist_men` to `u_bist_mux.edge_mask[26]`) |
| hold, fast and slow | uncertainty 0.05 ns; at fast at least 1.1's +0.019 ns | +0.041 ns at fast, +0.160 ns at slow | +0.019 ns at fast, +0.149 ns at slow | +0.021 ns at fast, +0.106 ns at slow | +0.036 ns at fast, +0.126 ns at slow |
| APB clock | 20 ns, asynchronous | `pclk` port skew 0.129 ns against 0.6 | 0.142 ns | 0.632 ns | 0.114 ns |
| scan shift | 25 MHz | setup +22.0 ns, `make scan-shift` passes | setup +21.0 ns, `SCAN PASS` | `SCAN PASS`, eight chains | `SCAN PASS`, eight chains (1,204 and 714 flops) |
| `clk` port skew | 0.5 ns | 0.264 ns | 0.168 ns | 0.504 ns | 0.300 ns |
| clock pin slew | 150 ps at typical | 88 ps | 73 ps | 127 ps | 118 ps |
| SRAM pin slew | the Liberty limits | met | met | `u_zoom1.u_mem/A_MEN` 0.608 ns against 0.595 | met |
| static IR drop | 3% per rail | 0.110% | 0.126% | 0.097% | 0.085% |
| utilization | outline frozen, 52% at the start | 59.6%, 1,283,314 um2 of cells | 60.5%, 1,310,752 um2 of cells, spares included | 58.2%, 1,235,960 um2 of cells | 58.3%, 1,236,967 um2 of cells |
| hold buffers | recorded | 1,793 | 1,865 | 2,600 | 2,421 |
| clock tree cells | recorded | 2,786 (493 dummy loads), 6 gates | 2,837 (523 dummy loads), 6 gates | 2,624, no dummy load, 32 gates | 2,748, no dummy load, 32 gates |
| stage slack spread after routing, on sign-off's slow extraction | 1.3 ns | 0.985 ns (flow's nominal extraction) | 1.212 ns (1.161 ns on the nominal extraction) | 1.339 ns on the nominal extraction | 1.177 ns (butterfly_5 2.514 ns to rotator_lower 3.691 ns) |
| spare cells | within about 100 um of every logic cell | none | 150 clusters of twelve cells, 95.2 um at most, 2.41% of the logic cells | cluster 122 rewired, 157.4 um at most | 149 clusters, 93.7 um at most, 2.52% of the logic cells |
| metal revision field | in `ID` | none | `ID[3:0]`, four tie cells, 0xE5AC0110 | 0xE5AC0120 | 0xE5AC0120 |
| DRC, LVS, antenna | no marker | pass | pass | pass | pass |
| parasitics | every loaded net extracted | pass | pass, 78,084 loaded nets | pass | pass |
| equivalence, gate-level bench, crossings | pass | pass | pass | pass | pass |
| reset-domain crossings (`make reset-crossings`) | no reset view read as data | not run | not run | not run, fails on its RTL | `RESET CROSSINGS PASS`, 25 listed |
| coverage | 90% of lines and branches | 99.60% and 99.59% | 99.65% and 99.63% | pass | 99.66% and 99.52% |
| mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30), 85% (17 of 20) | 90% (27 of 30), 90% (18 of 20) | 83.3% (25 of 30), control logic passed | 86.7% (26 of 30), 90% (18 of 20) |
| bank gates | no change at a closed edge; coarse gates proved | | | `GATE CHECK PASS`, `GATE PROOF PASS` (5 proofs) | `GATE CHECK PASS`, `GATE PROOF PASS` (5 proofs) |
| four-state reset check | no unknown control output after reset | `XCHECK PASS` | `XCHECK PASS` | `XCHECK PASS` | `XCHECK PASS` |
| throughput, latency | 512 cycles per block, at most 296 | 512, 294 | 512, 294 | 512, 294 | 512, 294 |

Releases 1.0, 1.1 and 1.1.1 were signed against the limits of their time, which had no power
goal: power was recorded only. From 1.2 the locked limits add `power_mw` at most 45.0 and
`workload_ns` at least 1,160,000 (`signoff/e5_acq.limits.toml`, commit `40e7b2c`); `rel12b`
and `m2` are judged against them. The stage slack spread of the 1.0 and 1.2 candidate columns is on
the flow's nominal extraction, which has about 11% less wire capacitance than sign-off's slow
corner; `make stage-slack` reads sign-off's slow extraction, on which the released layout,
rebuilt from `b56e86d` with every sign-off timing figure equal, reads 1.212 ns
(`runs/stage_slack.rst`).

Closed on `main`: every target of the `m2` column, power included (43.29 mW against 45.0),
and the mend above with its bench parts (`waiting_flag` in the `queue` run, `bist_at_copy` and
`bist_at_drain` in `bist`, `apb_reset_in_drain` in `reset_apb`), each seen to fail on the RTL
before the mend (`runs/reset_crossings.rst`); the reset windows of the interface, written in
`doc/interface.rst`, `doc/spec.rst` and `doc/integration.rst`. Mutants: 26 of 30 and 18
of 20; survivors 18, 21 and 22 are caught by the reset rule and the white-box runs
(`tests/mutants/run`), and 32 (a saturation constant of `u_code_mult`), 103 and 105 (two
conditions of `acq_regs` that a clock gate or a held word makes equivalent in practice) by no
check (`runs/mutants.rst`).

Open: release 1.2 itself (one uninterrupted `make signoff THREADS=12 SIGNOFF_FLAGS=--release`
from a clean clone, then `signoff run --record`, `make views`, `make views-check` and
`make power`), the metal-only trials of `runs/eco_trial.rst` on a 1.2 layout with a new base
fingerprint, and the design review items M5 (no slack kept for metal fixes: `m2`'s setup is
+0.019 ns at slow), K5 and K7. The late resolution of a synchronizer's first stage, on which the
reset windows of the interface count one edge more, is not simulated; the reset's priority at
the last edge of the configuration copy and status staging windows was read in the RTL. Not
covered by sign-off, as listed in `doc/integration.rst` (Open items): capture-mode timing and
test patterns, IR drop with the chip's own grid, density, the kit's extra rules and the SRAMs'
insides in DRC, and a typical-corner Liberty view. `signoff/pending` is empty.

The RTL was frozen at commit `181a76e`, with the die of 2330.40 x 1466.64 um (3.418 mm2) and
the core of 2310.24 x 1443.96 um (3.336 mm2). The RTL changes since then are the metal
revision field of release 1.1, the bank clock gates of release 1.2 and the reset crossing mend,
which change no port, memory, latency or outline.

`.ci/run` passed in a fresh clone of `c2300ab` with eight threads and an empty `HOME`, in
39 min 37 s (`runs/ci_flow.rst`); the later commits change documents and run records only.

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
| `scripts/` | outline derivation, CI checks, stage slack spread, four-state reset check, scan shift simulation, reset rule, reset-domain crossings, clock channel and control fan-out reports, spare distance, base-layer comparison, view read-back, power breakdown and register activity (`scripts/power/`), bank gate check and proof (`scripts/gates/`), clock gate picture |
| `eco/` | metal-only change lists with their RTL patches, and the fingerprint of the released base |
| `tests/eco/` | probe of the metal-only change procedures on a routed base |
| `tests/whitebox/` | the top-level testbench wrapped with checks on the SRAM wrappers inside the design |
| `tests/mutants/` | survivors of sign-off's mutants as patches, with the bench runs or project checks that catch them |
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
(`runs/power_release.rst`). The layout of `main`, `m2`, draws 43.29 mW, 12.86 mW of it in the
clock network, with the 46 staging flops of the APB status words added. `make power` splits a
layout's power by unit, class, clock tree kind and phase of the run; it was not run on `m2`.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator 5, Icarus Verilog, OpenROAD,
KLayout, Magic, Netgen, Python 3 and GNU make. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, four-state reset check, reset rule, reset-domain crossings, white-box runs, bank gate check and proof, flow to global placement with its checks and `signoff run --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow, one saved database per stage in `build/flow` |
| `make views`, `make views-check` | hand-off views in `build/views`, and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the project checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` (the two cannot be combined) |
| `make stage-slack` (sign-off's slow SPEF from `SIGNOFF_OUT`), `make xcheck`, `make scan-shift NETLIST=...`, `make clock-channels DB=...` | project checks |
| `make reset-rule`, `make reset-crossings`, `make whitebox` | asynchronous reset of every flop of the RTL, its reset-domain crossings against `scripts/reset_crossings.tsv`, and the twelve runs of the testbench with checks on the SRAM wrapper read ports |
| `make control-fanout`, `make port-registers DB=... SPEF=... CLOCK=...` | control register fan-out report, clock arrival of the port registers of `clk` or `pclk` against the mean |
| `make clock-picture DB=... PNG=...`, `make layout-picture DB=... PNG=...` | picture of the clock tree over the west column, picture of a layout |
| `make spare-distance DB=...`, `make spare-picture DB=... PNG=...` | distance of every logic cell to a complete spare cluster (limit 100 um), and its picture |
| `make eco CHANGES=eco/NAME.tcl` | metal-only change of the routed base: `eco-metal` (reconnection, reroute, GDS, base-layer check), `eco-synth` (patched RTL) and `eco-signoff` |
| `make base-layers BASE_GDS=... NEW_GDS=...`, `make base-fingerprint` | base layers of two GDS files compared flat; fingerprint of the released base |
| `DB=... openroad -exit -no_init tests/eco/net_with_room.tcl` | probe of the change-list procedure that finds a clock or reset net with room for a spare flop |
| `tests/mutants/run` | the survivors caught by the bench or a project check |
| `make power POWER_SIGNOFF=...`, `make power POWER_ODB=... POWER_NAME=...` | power of a signed-off layout, or of a scratch database at the placement estimate, by unit, class, clock tree kind and phase of the workload run |
| `make power-gating` | share of edges at which each register bank of the RTL changes, and the gate enables by phase |
| `make gate-check`, `make gate-proof` | every testbench run with a monitor on each clock gate's bank (gates as built, then coarse gates held open), and the proofs that each coarse bank holds at closed edges |
| `make gate-tree-picture DB=... PNG=...` | picture of the die with every clock gate and its own sub-tree |
| `runs/power_trials/run TRIAL PLACED OUT` | the release 1.2 power trials to the clock tree step (`t1`, `t1b`, `t2`) |

`build/` is a scratch folder; a link to a disk with room for several GB is convenient.
