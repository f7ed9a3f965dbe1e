include = "signoff/e5_acq.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/e5_acq/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/e5_acq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/e5_acq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# Ports that the locked budgets leave out in a mode: the scan ports in functional mode, held
# to the south-edge BIST budget, the functional ports in shift, strobed by the tester at
# 10 ns like the scan ports, and the clock, reset and test pins, which carry only a driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "replica_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apb_alive", "u_cdc.command_toggle", "u_cdc.core_alive", "u_cdc.done_toggle",
        "core_record_valid", "core_replica_valid", "core_waiting"]
reason = "command and completion toggles, reset states and status flags, each through a sync_2ff in acq_cdc"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
reason = "configuration words, held by the APB side while busy and copied by the core when the synchronized command toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_seq.*"]
reason = "status words, held by the core from completion until the next command and read by the APB side after the synchronized done toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in their own domain"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB transfer completes in its access cycle, so pready is tied high (interface, APB port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at byte addresses, and address bits 1 and 0 are ignored (interface, APB port)"
