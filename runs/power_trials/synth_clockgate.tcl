# Trial synthesis: Yosys clock gates, added when the design is read
# Each set of flop bits that share a clock and an enable, four or more, gets a kit clock gate.
# The flops are split into bits first, since the pass counts cells. The gates' test enables
# are tied low here; the trial does not build scan chains through them.
yosys proc
yosys opt_clean
yosys opt_dff
yosys techmap t:\$adffe t:\$dffe t:\$sdffe t:\$sdffce t:\$adff t:\$dff t:\$sdff
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCKGATE_MIN_FLOPS)
