# Timing repair on the built tree
# Port budgets count from the mean register clock arrival, which exists only now, so the
# constraints are read again before setup and hold are repaired.
# Removes, repeatedly, every clock buffer or inverter whose output drives no pin, so that whole
# dead chains go, and returns how many went.
proc remove_dead_clock_cells {block} {
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            if {[[$input getNet] getSigType] ne "CLOCK"} continue
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
            lappend dead $inst $net
        }
        if {[llength $dead] == 0} break
        foreach {inst net} $dead {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    return $removed
}

set ::clock_tree_built 1
source $::env(E5_SDC)
estimate_parasitics -placement

# Long tree nets are buffered before the taps are chosen (trial tree7 in runs/clock_tree.rst):
# buffering them after the taps made the channels 0.2 to 0.4 ns late again (tree5).
repair_clock_nets -max_wire_length 300
estimate_parasitics -placement
source $::env(E5_FLOW_DIR)/clock_taps.tcl
source $::env(E5_FLOW_DIR)/clock_channels.tcl

# Setup target of the arithmetic stages
# The worst slack of the arithmetic stages on the latency path may spread by at most 1.3 ns
# after routing, but repair leaves every path above its margin alone, so the slowest stages
# keep their operand fanout on the smallest buffers. In the flow only, their capture registers
# get the SDC's 0.261 ns of setup uncertainty plus the stage target, which makes repair
# bring every stage to about the target. flow/eco.tcl takes the extra uncertainty off.
# On layout rel12b the lowest stage (twiddle_3_reduce) ended 0.26 ns under a 2.5 ns target
# after routing, on the flow's nominal extraction, and sign-off's slow extraction carries 12%
# more wire capacitance, so the target is 2.8 ns.
source $::env(E5_FLOW_DIR)/stages.tcl
set references {}
foreach words [list $core $apb] {
    if {[lindex $words end-1] eq "-reference_pin"} {
        lappend references [get_full_name [lindex $words end]]
    }
}
if {[llength $references] != 2} {
    error "cts: the SDC gave [llength $references] port budget reference pins, expected 2"
}
set stage_target 2.8
set stage_pins [without_pins [stage_clock_pins] $references]
set_clock_uncertainty -setup [expr {0.261 + $stage_target - $::env(SETUP_SLACK_MARGIN)}] $stage_pins
puts "cts: setup target $stage_target ns on [llength $stage_pins] stage registers, port budget references $references"

# Slew and load limits were last repaired before the tree and the SRAM clock taps, and the
# SRAM inputs allow only 0.6 ns of slew, so they are repaired again first.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Tree nets that the repairs took across a macro
# repair_design puts its buffers on the straight line from driver to loads, and only the
# detailed placement above moves them out of a macro's box into the far channel (tree8), so
# the mouth pass runs once more here, followed by another legalization (tree9).
source $::env(E5_FLOW_DIR)/clock_channels.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock cells that drive nothing
# The SRAM and gate taps leave balancing chains of the macro tree without loads (4.0 mW of
# 80.8 in release 1.1.1, doc/power.rst). They go last, once the tree step's own repairs are
# done, since a repair_design after such a removal crashed (tree3 in runs/clock_tree.rst);
# removing a loaded branch's neighbours changes wire loads, so hold is repaired once more
# after the removal and the cells are legalized again.
set removed [remove_dead_clock_cells [ord::get_db_block]]
puts "cts: removed $removed clock cells that drive nothing"
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set left [remove_dead_clock_cells [ord::get_db_block]]
if {$left != 0} {
    error "cts: $left clock cells that drive nothing after the hold repair"
}
