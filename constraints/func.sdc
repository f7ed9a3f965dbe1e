# e5_acq functional mode

# Clocks
create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off and the reset synchronizers are in circuit in functional mode.
# The flow leaves scan_en free (E5_FLOW_SCAN_FREE) so that hold is repaired on the chains too.
if {![info exists ::env(E5_FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sample and replica ports, west edge
set sample_in [get_ports {sample_valid sample_i[*] sample_q[*]}]
set_input_delay {*}$core -max 3.9 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set replica_in [get_ports {replica_valid replica_i[*] replica_q[*]}]
set_input_delay {*}$core -max 3.5 $replica_in
set_input_delay {*}$core -min 0.0 $replica_in
set_output_delay {*}$core -max 3.5 [get_ports replica_ready]
set_output_delay {*}$core -min 0.0 [get_ports replica_ready]

# Candidate port, east edge
set_input_delay {*}$core -max 5.65 [get_ports cand_ready]
set_input_delay {*}$core -min 0.0 [get_ports cand_ready]
set cand_out [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core -max 5.65 $cand_out
set_output_delay {*}$core -min 0.0 $cand_out

# SRAM BIST port, south edge
set bist_in [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_mask[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$core -max 4.35 $bist_in
set_input_delay {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max 4.35 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_rdata[*]}]

# Scan ports, south edge, held to the BIST budget while unused
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.35 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 4.35 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out

# APB port, south edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Resets
# rst_n and presetn are asserted asynchronously and released through reset_sync,
# so only their wire delay to the synchronizers is bounded and removal is not checked.
set_max_delay -ignore_clock_latency 8.696 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous and every transfer goes through sync_2ff or is held
# behind a synchronized toggle, so each path is bounded to one clk period and its hold is not checked.
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
