# Runs

Slack at slow_1p08V_125C in ns. Placement figures use placement parasitics and ideal clocks.
Overflow is the global placer's routability estimate, as no global route has run yet.

| run | stage reached | WNS | TNS | hold WNS | overflow | DRC | utilization |
|---|---|---|---|---|---|---|---|
| [first_layout](first_layout.rst), place | 3_place | +0.252 | 0.000 | -0.674 (ideal clock) | 14.1% of tiles | not run | 52.4% (53.8% with placement buffers) |
| [first_layout](first_layout.rst), tree without SRAM taps | 4_cts | +0.030 (flow) | -18.5 start TNS (flow) | +0.030, 2,016 hold buffers | | not run | |
| [first_layout](first_layout.rst), tree with SRAM taps | 4_cts | -0.136 (alone), +0.010 (flow) | -1.465 | +0.030, 809 hold buffers | | not run | |
| [ci_flow](ci_flow.rst), CI variant | 3_3_place_gp | | | | 14.1% of tiles | | 53.4% (52% start) |
