# Worst setup slack of each arithmetic stage from record read to product write

source [file join [file dirname [info script]] .. flow stages.tcl]
set limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 1.3}]

# Views of the corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
switch $corner {
    slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
    typ  { set cell_view typ_1p20V_25C;   set sram_view typ_1p20V_25C }
    fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
    default { puts "FAIL stage slack: unknown corner $corner"; exit 1 }
}
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design_file [open design.json]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $design_file]]]
close $design_file

read_liberty $stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$sram_view.lib
}

# Design, from a database or a netlist
set db $::env(DB)
if {[string match *.v $db]} {
    read_lef $stdcell/lef/sg13g2_tech.lef
    read_lef $stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram/lef/$macro.lef
    }
    read_verilog $db
    link_design e5_acq
} else {
    read_db $db
}

# Constraints
# The SDC turns to propagated clocks once the tree is built (the flow names its buffers clkbuf_*).
if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]

# Parasitics
# A placed database without SPEF gets the flow's wire estimate.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set placed [$inst isPlaced]
        break
    }
}
if {[info exists ::env(SPEF)]} {
    # The capacitance scale must be the corner's, as in sign-off's extraction
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {![file exists $::env(SPEF)]} {
        puts "FAIL stage slack: no SPEF $::env(SPEF)"
        exit 1
    }
    set spef_file [open $::env(SPEF)]
    set header [read $spef_file 4096]
    close $spef_file
    if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> unit] || ![string is double -strict $unit]} {
        puts "FAIL stage slack: no *C_UNIT in PF in the header of $::env(SPEF)"
        exit 1
    }
    if {abs($unit - $scale) > 1e-6} {
        puts "FAIL stage slack: $::env(SPEF) has *C_UNIT $unit PF, corner $corner needs $scale"
        exit 1
    }
    read_spef $::env(SPEF)
    set wires "SPEF, *C_UNIT $unit PF"
} elseif {$placed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "none"
}

# Worst slack per stage
# Every query would warn again that clk and pclk share no period, which is no concern here.
suppress_message STA 1010
puts "stage slack: $db, corner $corner, $clocks clocks, parasitics $wires"
puts [format "%-22s %-6s %9s %8s  %s" stage kind endpoints slack "worst path"]
set failures {}
set counted {}
foreach {stage kind patterns} $stages {
    set pins {}
    set missing {}
    foreach pattern $patterns {
        set matched [get_pins -quiet $pattern]
        if {![llength $matched]} {
            lappend missing $pattern
        }
        lappend pins {*}$matched
    }
    if {[llength $missing]} {
        lappend failures "$stage: [join $missing {, }] matches nothing"
        puts [format "%-22s %-6s %9d %8s" $stage $kind [llength $pins] -]
        continue
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $path]} {
        lappend failures "$stage has no constrained path"
        puts [format "%-22s %-6s %9d %8s" $stage $kind [llength $pins] -]
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-22s %-6s %9d %8.3f  %s -> %s" $stage $kind [llength $pins] $slack $start $end]
    if {$kind eq "arith"} {
        lappend counted [list $stage $slack]
    }
}

# Spread of the arithmetic stages
if {[llength $counted]} {
    set sorted [lsort -real -index 1 $counted]
    lassign [lindex $sorted 0] low_stage low
    lassign [lindex $sorted end] high_stage high
    set spread [expr {$high - $low}]
    puts [format "spread %.3f ns (%s %.3f to %s %.3f), limit %.2f ns" $spread $low_stage $low $high_stage $high $limit]
    if {$spread > $limit} {
        lappend failures [format "spread %.3f ns exceeds %.2f ns" $spread $limit]
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL stage slack: $failure"
    }
    exit 1
}
puts "PASS stage slack"
