# Extracted-wire report on the routed database
# Wires are extracted as sign-off extracts them and slack, slew and load are reported. A repair
# round in this new session could not be routed: detailed routing reads its own pin-access
# jogs on port and macro pins back as non-orthogonal wires (DRT-1010), and with those nets
# destroyed as well it started from 594,625 violations. So this step only reports.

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

extract_corners 5_4_eco
violations
