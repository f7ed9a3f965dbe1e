# Runs

Slack at slow_1p08V_125C in ns, from a session of that corner alone unless marked "flow".
Placement figures use placement parasitics, tree figures placement parasitics with propagated
clocks, global-route figures global-route parasitics. Overflow is the global placer's estimate
before any global route ran, and the global router's total overflow after. Area is the cells
without fill plus 706,378 um2 of SRAM, with the utilization of the core in brackets.

| run | stage reached | WNS | TNS | hold WNS | overflow | DRC | area |
|---|---|---|---|---|---|---|---|
| [first_layout](first_layout.rst), place | 3_place | +0.252 | 0.000 | -0.674 (ideal clock) | 14.1% of tiles | not run | 52.4% (53.8% with placement buffers) |
| [first_layout](first_layout.rst), tree without SRAM taps | 4_cts | +0.030 (flow) | -18.5 start TNS (flow) | +0.030, 2,016 hold buffers | | not run | |
| [first_layout](first_layout.rst), tree with SRAM taps | 4_cts | -0.136 (alone), +0.010 (flow) | -1.465 | +0.030, 809 hold buffers | | not run | 1,897,996 um2 (56.9%) |
| [ci_flow](ci_flow.rst), CI variant | 3_3_place_gp | | | | 14.1% of tiles | | 53.4% (52% start) |
| [route_full](route_full.rst), global route of the first tree (`pre`) | 5_1_grt, failed | | | | 431 (326 on Metal4) | not run | as above |
| [route_full](route_full.rst), record fence, no timing-driven placement | 5_1_grt, stopped at iteration 22 | -0.122 (tree) | -0.165 (tree) | +0.021 (tree) | 3,154 at iteration 10 | not run | |
| [route_full](route_full.rst), `base`, west channels at 25%, tree | 4_cts | +0.197 | 0.000 | +0.034, 831 hold cells | | not run | 1,923,383 um2 (57.7%) |
| [route_full](route_full.rst), `base`, global route, Metal3 at 0.5 | 5_1_grt, failed | | | | 32 | not run | |
| [route_full](route_full.rst), `base`, global route, Metal3 at 0.4 | 5_1_grt, failed | | | | 1 | not run | |
| [route_full](route_full.rst), `base`, global route, Metal3 at 0.3, no repair | 5_1_grt | -0.131 | -0.305 | -0.461 | 0 | not run | |
| [route_full](route_full.rst), `base`, global route with repair | 5_1_grt | +0.015 | 0.000 | +0.015, 944 hold cells | 0 | not run | 1,932,720 um2 (57.9%) |
| [route_signoff](route_signoff.rst), `base` routed (RTL before the register cuts) | 6_final, GDS | -1.292 (sign-off) | -4.934 | -0.221 slow, -0.178 fast (415 endpoints) | 0 | 0 router markers, kit DRC and LVS clean | 1,933,101 um2 (57.9%) |
| [route_signoff](route_signoff.rst), `eco1` repair round on extracted wires | stopped in detailed route | -0.415 (repair) | -20.5 start TNS | +0.030, 508 more hold cells | | | |
| [route_signoff](route_signoff.rst), `r2` from the present RTL, tree | 4_cts | +0.28 (flow) | 0.000 (flow) | +0.03 (flow), 748 hold buffers | | not run | 53.0% at the floorplan |
| [route_signoff](route_signoff.rst), `r2`, global route with repair | 5_1_grt | +0.006 (flow) | 0.000 (flow) | +0.023 (flow) | 0 | not run | |
| [route_signoff](route_signoff.rst), `r2` routed | 6_final, GDS | -1.561 (sign-off) | -13.99 | -0.389 slow, -0.285 fast (431 endpoints), 911 hold cells | 0 | 0 router markers, kit DRC and LVS running | 1,968,721 um2 (59.0%) |
| [make_signoff](make_signoff.rst), clean checkout of `153522b` (rebuilds `r2`) | 6_final, GDS, whole sign-off | -1.561 (sign-off) | -13.99 | -0.389 slow, -0.285 fast | 0 | kit DRC and LVS clean | 1,262,300 um2 of cells |
| [corridor](corridor.rst), `rc1`, fitted parasitics, global route | 5_1_grt, failed | +0.017 (flow) | | stage failed after hold repair | congestion after repair | not run | |
| [corridor](corridor.rst), `rc3`, west corridor, global route | 5_1_grt | +0.029 (flow) | 0.000 (flow) | +0.050 (flow), 307 hold cells | 0 | not run | |
| [corridor](corridor.rst), `rc3` routed, extracted as in sign-off | 5_3_fillcell | +0.226 (step 5_4) | 0.000 | -0.127 (104 endpoints) | 0 | 0 router markers | |
| [corridor](corridor.rst), `rc4`, extra hold margin on SRAM and BIST port pins, global route | 5_1_grt | +0.070 (flow) | 0.000 (flow) | +0.050 (flow), 427 hold cells | 0 | not run | |
| [make_signoff](make_signoff.rst), clean checkout of `244de31` (`clean4`) | 6_final, GDS, whole sign-off | +0.308 (sign-off) | 0.000 | -0.225 slow, -0.154 fast (34 and 86 endpoints) | 0 | kit DRC and LVS clean | 1,266,200 um2 of cells |
| [eco](eco.rst), trial 1 of the repair round on `clean4` | 5_4_eco | +0.282 (step 5_4) | 0.000 | -0.043, 45 hold cells | 0 | 0 router markers | |
| [eco](eco.rst), trial 2, SRAM clock pins with 0.25 ns hold uncertainty | 5_4_eco | +0.306 (step 5_4) | 0.000 | +0.040, 63 hold cells | 0 | 0 router markers | |
| [eco](eco.rst), `clean6`, slew and load repair added to the round (reverted) | 5_4_eco, sign-off stopped | +0.526 (step 5_4) | 0.000 | +0.039 | 0 | 0 router markers | |
| [make_signoff](make_signoff.rst), clean checkout of `44b6e3e`, round after routing of `14a3b08` (`clean5`) | 6_final, GDS, whole sign-off | +0.478 (sign-off) | 0.000 | +0.052, 1,659 hold cells | 0 | kit DRC and LVS clean | 1,269,700 um2 of cells |
| [clock_tree](clock_tree.rst), `tree1`, channel roots before the tree, on `3_place` of `clean5` | 4_cts | -0.05 (flow) | not read | +0.04 (flow), 1,231 hold cells | not run | not run | |
| [clock_tree](clock_tree.rst), `tree2`, mouth buffers after the tree | 4_cts | -0.04 (flow) | not read | -0.17 (flow), 777 hold cells | not run | not run | |
| [clock_tree](clock_tree.rst), `tree3`, roots retapped, SRAM pins on far taps | 4_cts | -0.03 (flow) | not read | -0.08 (flow), 1,469 hold cells | not run | not run | |
| [clock_tree](clock_tree.rst), `tree4`, SRAM clock buffers (flow of `d276a7a`) | 4_cts | -0.03 (flow) | not read | -0.08 (flow), 1,434 hold cells | not run | not run | |
| [make_signoff](make_signoff.rst), clean checkout of `f592207`, round after routing of `f475f3b` (`clean7`) | 6_final, GDS, whole sign-off | +0.150 (sign-off, renamed copy) | 0.000 | +0.001 (renamed copy) | 0 | kit DRC and LVS clean | 1,284,100 um2 of cells |
| [clock_tree](clock_tree.rst), `tree10a`, `-no_insertion_delay`, on `3_place` of `clean7` | 4_cts | -1.16 (flow) | not read | +0.04 (flow) | not run | not run | |
| [clock_tree](clock_tree.rst), `tree10c` to `tree10f`, port roots and clock gate taps (flow of `d590a86`) | 4_cts | +0.04 (flow) | not read | -0.15 (flow), 1,150 hold cells | not run | not run | |
| [make_signoff](make_signoff.rst), clean checkout of `918e434`, round after routing of `7ee9fd5` (`clean8`), sign-off with `--record` | 6_final, GDS, whole sign-off | +0.137 (sign-off) | 0.000 | +0.045 (sign-off) | 0 | kit DRC and LVS clean | 1,283,175 um2 of cells |
| [make_signoff](make_signoff.rst), [release](release.rst), `clean8` with the round after routing of `6029563` (`clean9`), release sign-off of `5554966` | 6_final, GDS, whole sign-off, SIGNOFF PASS | +0.068 (sign-off) | 0.000 | +0.041 (sign-off) | 0 | kit DRC and LVS clean | 1,283,314 um2 of cells |
| [make_signoff](make_signoff.rst), [release](release.rst), clean checkout of `c69b5e1` (`clean10`), one uninterrupted run with the release bars | 6_final, GDS, whole sign-off, SIGNOFF PASS | +0.068 (sign-off) | 0.000 | +0.041 (sign-off) | 0 | kit DRC and LVS clean | 1,283,314 um2 of cells |
| [spares](spares.rst), cover trials on `3_3_place_gp` of `clean10` | scratch placement | | | | | not run | 1,644 to 3,912 spare cells |
| [make_signoff](make_signoff.rst), [spares](spares.rst), clean checkout of `aa1bdc3` (`t1`), spares and revision ties | 6_final, GDS, whole sign-off, SIGNOFF FAIL (old bench, record) | +0.360 (sign-off) | 0.000 | +0.028 (sign-off) | 0 | kit DRC and LVS clean | 1,311,601 um2 of cells (60.5%) |
| [eco_trial](eco_trial.rst), metal-only trial on `t1` | 6_final, GDS | not run | | | | kit DRC and LVS clean, base layers equal | unchanged |
| [make_signoff](make_signoff.rst), clean checkout of `822d79d` (`rel11`), release bars | 6_final, GDS, whole sign-off, SIGNOFF FAIL (`parasitics` on one net) | +0.504 (sign-off) | 0.000 | +0.019 (sign-off) | 0 | kit DRC and LVS clean | 1,310,752 um2 of cells (60.5%) |
| [mutants](mutants.rst), bench against the 1.0 survivors | RTL | | | | | | |
| [make_signoff](make_signoff.rst), clean checkout of `0c94e0e` (`rel11b`), release bars | 6_final, GDS, whole sign-off, SIGNOFF FAIL (`routing`, `drc`: patches lost) | +0.504 (sign-off) | 0.000 | +0.019 (sign-off) | 0 | 3 M2.b markers, 19,306 router Min_Area markers | as `rel11` |
| [eco_trial](eco_trial.rst), metal-only trial on `rel11` | 6_final, GDS | not run | | | | kit DRC and LVS clean, base layers equal | unchanged |
| [ci_flow](ci_flow.rst), `.ci/run` at `b52bee4`, fresh clone, empty `HOME`, three threads | 3_3_place_gp, early sign-off | | | | | not run | 53.3% |
| [ci_flow](ci_flow.rst), `.ci/run` at `d0edc75`, fresh clone, empty `HOME`, four threads | 3_3_place_gp, early sign-off | | | | | not run | 53.3% |
| [make_signoff](make_signoff.rst), clean checkout of `b52bee4` (`rel11c`), release bars | 6_final, GDS, whole sign-off, SIGNOFF FAIL (`parasitics`: the pending row had nothing left to hold) | +0.504 (sign-off) | 0.000 | +0.019 (sign-off) | 0 | kit DRC and LVS clean | 1,310,752 um2 of cells (60.5%) |
| [make_signoff](make_signoff.rst), [release](release.rst), clean checkout of `20a9be0` (`rel11d`), one uninterrupted run with the release bars | 6_final, GDS, whole sign-off, SIGNOFF PASS | +0.504 (sign-off) | 0.000 | +0.019 (sign-off) | 0 | kit DRC and LVS clean | 1,310,752 um2 of cells (60.5%) |
| [eco_trial](eco_trial.rst), flop trial on `rel11` | 6_final, GDS | +0.504 (sign-off) | 0.000 | +0.014 (sign-off) | | kit DRC and LVS clean, base layers equal; `parasitics` failed on the base's `spare_134_low` | unchanged |
| [eco_trial](eco_trial.rst), flop trial on `rel11c` | 6_final, GDS, 14 sign-off checks pass | +0.504 (sign-off) | 0.000 | +0.014 (sign-off) | | kit DRC and LVS clean, base layers equal | unchanged |
| [mutants](mutants.rst), `tests/mutants/run` at `b56e86d`: four survivors caught, two of them by the reset rule and the white-box `bist` run | RTL | | | | | | |
| [mutants](mutants.rst), `tests/mutants/run` on two probe patches (a missed catch, a command that does not exist), MUTANTS FAIL as intended | RTL | | | | | | |
| [ci_flow](ci_flow.rst), `.ci/run` at `7b8fae2`, fresh clone, empty `HOME`, three threads, reset rule and white-box runs included | 3_3_place_gp, early sign-off | | | | | not run | 53.3% |
| [make_signoff](make_signoff.rst), [release](release.rst), clean checkout of `b56e86d` (`rel11e`), one uninterrupted run with the release bars, reset rule and white-box runs included | 6_final, GDS, whole sign-off, SIGNOFF PASS | +0.504 (sign-off) | 0.000 | +0.019 (sign-off) | 0 | kit DRC and LVS clean | 1,310,752 um2 of cells (60.5%) |
| [ci_flow](ci_flow.rst), `.ci/run` at `9f419f1`, fresh clone, empty `HOME`, four threads | 3_3_place_gp, early sign-off | | | | | not run | 53.3% |
| [power_trials](power_trials.rst), `cts_base`: `rel11e`'s own tree database at the placement estimate, 81.31 mW | 4_cts | +0.06 (flow) | | -0.02 (flow), 1,218 hold buffers | | not run | 1,999,368 um2 (60%) |
| [power_trials](power_trials.rst), `t1`: tree of `buf_8`, no dummy loads, dead tree cells removed, 63.74 mW | 4_cts | +0.05 (flow) | | -0.05 (flow), 1,370 hold buffers | | not run | 1,941,794 um2 (58%) |
| [power_trials](power_trials.rst), `t1` through global route | 5_1_grt | +0.050 (flow, stage targets) | | -0.120 (flow), 588 hold buffers | 0 | not run | |
| [power_trials](power_trials.rst), `t1b`: tree of `buf_4`, 57.35 mW | 4_cts | -0.04 (flow) | | -0.20 (flow), 840 hold buffers | | not run | 1,939,011 um2 (58%) |
| [power_trials](power_trials.rst), `t1c`: `buf_8` tree, `buf_4` leaves, 60.41 mW | 4_cts | +0.04 (flow) | | -0.27 (flow), 1,358 hold buffers | | not run | 1,931,477 um2 (58%) |
| [power_trials](power_trials.rst), `t2`: `t1` with 157 Yosys clock gates, 41.45 mW | 4_cts | -0.00 (flow) | | -0.12 (flow), 1,680 hold buffers | | not run | 1,901,362 um2 (57%) |
| [ci_flow](ci_flow.rst), `.ci/run` at `447d3d9`, release 1.2 opened, testbench for 1.2, fresh clone, empty `HOME`, four threads | 3_3_place_gp, early sign-off | | | | | not run | 53.0% at the floorplan |
| [power_trials](power_trials.rst), `t2c`: `t1c`'s tree with the Yosys clock gates of `t2`, 39.74 mW | 4_cts | -0.05 (flow) | | -0.12 (flow), 1,766 hold buffers | | not run | 1,895,645 um2 (57%) |
| [ci_flow](ci_flow.rst), `.ci/run` at `dc1ca76`, fresh clone, empty `HOME`, four threads | 3_3_place_gp, early sign-off | | | | | not run | 53.0% at the floorplan |
| [power_release](power_release.rst), `g1`: bank gates of `c8c8aa4` and the step 1 tree (`buf_8` leaves), 46.13 mW at the estimate | 4_cts | -0.03 (flow) | | -0.03 (flow) | | 32 clock pins over 150 ps at slow | 58% |
| [power_release](power_release.rst), `g2`: APB gate, gates held open in reset, gate placement before the tree, `buf_8` leaves, 44.75 mW at the estimate | 4_cts to the round after routing (stopped: spare tie net in pieces) | +0.01 (flow) | 0 | -0.07 (flow) | 0 | clock channels pass (138 ps) | 1,928,091 um2 (58%) |
| [power_release](power_release.rst), `g2c`: as `g2` with `buf_4` leaves, 43.04 mW at the estimate | 4_cts to the round after routing (stopped: spare tie net in pieces) | +0.04 (flow); -0.018 after the round's route | 0 | -0.07 (flow); +0.021 after the round | 0 | clock channels pass (138 ps) | 1,921,358 um2 (58%) |
| [power_release](power_release.rst), `g2d`: `g2c`'s tree step with `-no_insertion_delay` | 4_cts, stopped | | | -1.28 (flow) after 3,400 iterations | | not run | +2.8% |
| [release](release.rst), clean checkout of `bab6839` (`rel12a`), release bars | stopped in routing, to start again with the spare tie fix | | | | | | |
| [release](release.rst), clean checkout of `10ef1f1` (`rel12b`), one uninterrupted run with the release bars, 42.93 mW | 6_final, GDS, whole sign-off, SIGNOFF FAIL (slack, electrical, clocks, mutants) | -0.018 (sign-off) | 0.000 | +0.021 (sign-off) | 0 | kit DRC and LVS clean | 1,235,960 um2 of cells (58.2%) |
| [power_release](power_release.rst), `g3`: `3c12cc7` on `g2c`'s placement, taps on each gate's own clock, chain ends with port roots | 4_cts to 5_3_fillcell, round after routing stopped | +0.053 at global route, +0.199 routed (flow) | 0 | +0.050 at global route, -0.086 routed before the round (flow) | 0 | port registers -0.103 to +0.360 ns (`clk`), -0.280 to +0.120 ns (`pclk`) routed | |
| [stage_slack](stage_slack.rst), release 1.1.1 rebuilt from `b56e86d` (`make final THREADS=4`), `signoff run --only slack` | 6_final, slack only | +0.504 (sign-off) | | +0.019 (sign-off) | 0 | not run | as `rel11e` |
| [make_signoff](make_signoff.rst), `b`: the mended RTL, flow of `8efa164` (stage target 2.8 ns), eleven threads | 6_final, GDS, whole sign-off, SIGNOFF FAIL (routing: 9,789 Min_Area markers, clocks: 270 ps pin slew, record) | +0.204 after the round (flow) | 0.000 | +0.032 after the round (flow) | 0 | 9,789 Min_Area markers | |
| [make_signoff](make_signoff.rst), `m2`: `b`'s `5_3_fillcell.odb` with the round after routing of `e713d3d`, ten threads; sign-off with the files of `a9e28a0` | 6_final, GDS, whole sign-off and every project check | +0.019 (sign-off) | 0.000 | +0.036 fast, +0.126 slow (sign-off), 2,421 hold cells | 0 | kit DRC and LVS clean | 1,236,967 um2 of cells (58.3%) |
| [make_signoff](make_signoff.rst), clean clone of `90e0f5c`, `make signoff THREADS=12` in one run (rebuilds `m2` byte for byte), SIGNOFF PASS | 6_final, GDS, whole sign-off and every project check | +0.019 (sign-off) | 0.000 | +0.036 fast, +0.126 slow (sign-off) | 0 | kit DRC and LVS clean | 1,236,967 um2 of cells (58.3%) |
