# e5_acq: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sample_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 3.9]

[[timing.port]]
name = "replica_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "cand_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "apb_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "bist_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_block_cycles"
max = 512

[[goal]]
figure = "bench_max_latency_cycles"
max = 296

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "macro_area_um2"
min = 706000

# Outline frozen with the RTL: die 2330.40 x 1466.64 um
[[goal]]
figure = "die_area_um2"
max = 3417860

# Power recovery (release 1.2): the whole workload run at the typical corner, as in 1.0 and 1.1
[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "workload_ns"
min = 1160000
