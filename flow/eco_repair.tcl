# Repair round on the routed database with extracted parasitics
# Run with make's run target in a variant whose results hold 5_route.odb and .sdc, and
# ECO_SPEF_DIR pointing at sign-off's parasitics. Nets across u_fftd128 route round the
# column's east end, which neither placement nor global-route parasitics showed in full, so
# slew, load, setup and hold are repaired once more on the extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min

# Cells before the round, by place and master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco.sdc
