# Scan flops
# Every flop becomes its scan twin here, before the power grid, because scan_replace
# fails on IHP once the grid exists. Chains are stitched after global placement.
set flops_before [llength [all_registers -edge_triggered]]
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flops of $flops_before registers"
