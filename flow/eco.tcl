# Repair round on the routed database
# Wires are extracted as sign-off extracts them, and slew, load, setup and hold are repaired
# once more only where the extracted wires break them. Changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extraction
# The kit's OpenRCX rules with sign-off's cut resistances (ohm per cut). Sign-off scales wire
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the SPEF is read twice
# with those units. The technology's own cut values are put back afterwards.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    set saved [dict create]
    foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set layer [$tech findLayer $cut]
        dict set saved $cut [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    dict for {cut ohms} $saved {
        [$tech findLayer $cut] setResistance $ohms
    }
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set source [open $spef]
        set text [read $source]
        close $source
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" text]} {
            error "eco: no *C_UNIT 1 PF in $spef"
        }
        set target [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
        puts -nonewline $target $text
        close $target
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
}

proc violations {} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d load violations" $setup $hold $slew $load]
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $load > 0}]
}

extract_corners 5_4_eco_before

if {[violations]} {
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

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }

    extract_corners 5_4_eco_after
    violations
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
