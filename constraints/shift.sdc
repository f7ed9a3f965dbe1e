# e5_acq scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk pclk}]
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
# Shift mode selects the scan inputs of every flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains, south edge
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 10.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, driven and strobed by the tester like the scan ports
set core_in [get_ports {sample_valid sample_i[*] sample_q[*] replica_valid replica_i[*] replica_q[*] cand_ready bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_mask[*] bist_men bist_wen bist_ren}]
set core_out [get_ports {replica_ready cand_data[*] cand_valid bist_rdata[*]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Resets
# The tester holds both resets inactive through the shift, and with test_mode high they
# would otherwise reach every flop's reset pin straight from the pins.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Crossings between clk and pclk
# The clocks stay asynchronous in shift and the chains never cross between them, so the
# functional crossings are bounded to one shift period and their hold is not checked.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
