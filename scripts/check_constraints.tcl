# Constraint and supply checks on a placed database (CHECK_ODB) in one mode (CHECK_MODE)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures {}

# Design and views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Object queries that match nothing
# Each pattern is looked up on its own, so that one hit in a list hides no miss.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        foreach arg $args {
            if {[string match -* $arg]} { lappend options $arg } else { lappend patterns {*}$arg }
        }
        foreach pattern $patterns {
            if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [::checked_COMMAND {*}$args]
    }]
}

# The mode's SDC must read cleanly and leave no endpoint unconstrained.
set mode $::env(CHECK_MODE)
set ::unmatched {}
read_sdc constraints/$mode.sdc
foreach miss $::unmatched {
    lappend failures "$mode: $miss matches nothing"
}
with_output_to_variable problems {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# Spare flops have their clock pins tied low on purpose (doc/spec.rst, Spare cells and metal
# fixes), so a list of unclocked pins that holds only those is no fault.
set kept {}
set spares_only 0
foreach line [split $problems \n] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        set spares_only 1
        set section $line
        set pins {}
        continue
    }
    if {$spares_only} {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        set others [lsearch -all -inline -not -regexp $pins {^spare_\d+_flop/CLK$}]
        if {[llength $others] || ![llength $pins]} {
            lappend kept $section {*}[lmap pin $pins {string cat "  " $pin}]
        } else {
            puts "check: $mode: [llength $pins] unclocked pins, all of them spare flop clocks"
        }
        set spares_only 0
    }
    lappend kept $line
}
if {$spares_only} {
    set others [lsearch -all -inline -not -regexp $pins {^spare_\d+_flop/CLK$}]
    if {[llength $others] || ![llength $pins]} {
        lappend kept $section {*}[lmap pin $pins {string cat "  " $pin}]
    } else {
        puts "check: $mode: [llength $pins] unclocked pins, all of them spare flop clocks"
    }
}
set problems [join $kept \n]
if {[string trim $problems] ne ""} {
    lappend failures "$mode: check_setup reports\n$problems"
}
puts "check: $mode constraints read, [llength $::unmatched] unmatched queries"

# Macros: placed and fixed, inside the core, on the manufacturing grid, not overlapping
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# Supplies: every supply pin on a supply net, and each net a connected grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
            }
        }
    }
}
foreach net {VDD VSS} {
    # Cells are not legalized yet, so the grid is checked as at the floorplan.
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}
puts "check: $open_supplies unconnected supply pins"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "check: constraints, macros and supplies pass"
