# Hand-off views of the final database at one corner (CORNERS holds exactly one)

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views: one corner per session, got '$view_corner'"
}
set libraries $::env([string toupper $view_corner]_LIB_FILES)
if {![regexp {sg13g2_stdcell_(\w+)\.lib} $libraries -> corner_name]} {
    error "views: no standard cell library in [string toupper $view_corner]_LIB_FILES"
}
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

# Design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb

# Constraints
# The views take the functional SDC with scan_en left free (E5_FLOW_SCAN_FREE), so one model
# holds the scan arcs as well. The ports get no driving cell, because write_timing_model would
# count the driver of clk into every arc while the chip's own tree drives that pin.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(E5_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Parasitics
# The final report's OpenRCX extraction is nominal. Sign-off times the slow corner with its
# capacitance scaled by 1.12 and the fast corner by 0.88 (as flow/eco.tcl does), so the
# corner's copy gets that *C_UNIT and is read in its place.
set scale [dict get {slow 1.12 fast 0.88} $view_corner]
set source [open $results/6_final.spef]
set text [read $source]
close $source
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "views: no *C_UNIT 1 PF in 6_final.spef"
}
set spef $results/${design}_$corner_name.spef
set target [open $spef w]
puts -nonewline $target $text
close $target
unset text
read_spef $spef
report_parasitic_annotation

# Timing model
# Source latency is zero so that the arcs start at the block's own pins.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set liberty $results/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $liberty

# Supply pins
# write_timing_model lists VDD and VSS as plain inputs, which a chip's timer takes for two
# unconstrained ports. They are rewritten as pg_pins on the corner's voltage map.
set source [open $liberty]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "views: no nom_voltage in $liberty"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    set plain "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {![regsub $plain $text $supply text]} {
        error "views: no plain pin $net in $liberty"
    }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text
set target [open $liberty w]
puts -nonewline $target $text
close $target

foreach clock {clk pclk} {
    puts [format "views: %s %s mean register clock arrival %.3f ns" $corner_name $clock \
        [mean_clock_arrival $clock]]
}

# Abstract and netlist
# Neither depends on the corner, so only the slow session writes them. The abstract is the
# stock one: every occupied layer blocked over the block, the TopMetal1 straps as supply pins.
# The flow's 6_final.v leaves out the antenna diodes, but the SPEF has them as nodes inside
# their nets' RC trees, so a flat read of the two loses the loads beyond each diode. The
# netlist view keeps the diodes and drops only the other physical cells.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef

    set physical {}
    foreach name [find_physical_only_masters] {
        if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
            lappend physical $name
        }
    }
    write_verilog -remove_cells $physical $results/$design.v
}
