# Global route capacity by layer
# Metal2 carries the cell pin escapes and slows detailed routing when crowded, so it keeps the most reserve.
# Metal3 keeps 0.3, not 0.5, because every net between the delay channel and the logic north
# of u_fftd128 leaves by the channel's east mouth, whose gcells overflowed by one or two
# horizontal tracks at 0.5 and by one at 0.4.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Hold margin of SRAM inputs and BIST port registers
# After detailed routing, hold on the SRAM inputs and on the registers behind the BIST input
# ports came out up to 0.18 ns below what repair at global route had left (layout rc3,
# extracted as in sign-off). Their capture clock pins get 0.25 ns of hold uncertainty in this
# session, 0.2 ns more than the SDC gives, so that repair leaves them that much margin.
source $::env(E5_FLOW_DIR)/stages.tcl
set references [sdc_reference_pins $::env(RESULTS_DIR)/4_cts.sdc]
set sram_clocks [without_pins [get_pins -quiet {*u_mem/A_CLK *u_mem/B_CLK}] $references]
set edge_clocks [without_pins [get_pins -quiet {u_bist_mux.edge_*/CLK}] $references]
set_clock_uncertainty -hold 0.25 $sram_clocks
set_clock_uncertainty -hold 0.25 $edge_clocks
puts "route: extra hold margin on [llength $sram_clocks] SRAM clock pins and [llength $edge_clocks] BIST port registers"
