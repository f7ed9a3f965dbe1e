# Metal-only change on a routed base
# The change list (ECO_CHANGES) reconnects pins of cells that the base already holds, through
# the procedures below. Only the nets that it touches are routed again, and the step fails if
# any cell was added, removed, moved, turned or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]

# Cells of the base, fill, taps and diodes included
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $table
}
set before [cell_table $block]
puts "eco_metal: base has [dict size $before] cells"

# Base against the released layout
# ECO_FINGERPRINT names the released base's fingerprint (make base-fingerprint). A rebuilt
# base that differs from it stops the change, since its masks would not be the ones made.
source $::env(PROJECT_DIR)/scripts/base_fingerprint.tcl
set fingerprint [base_fingerprint $block]
puts "eco_metal: base fingerprint $fingerprint"
if {[info exists ::env(ECO_FINGERPRINT)] && $::env(ECO_FINGERPRINT) ne ""} {
    set file [open $::env(ECO_FINGERPRINT)]
    set released ""
    foreach line [split [read $file] \n] {
        if {[regexp {^base fingerprint: (.*)$} $line -> found]} {
            set released $found
        }
    }
    close $file
    if {$released eq ""} {
        error "eco_metal: no fingerprint in $::env(ECO_FINGERPRINT)"
    }
    if {$released ne $fingerprint} {
        error "eco_metal: the base is not the released one ($released)"
    }
    puts "eco_metal: base equals the released layout of $::env(ECO_FINGERPRINT)"
}

proc check_cells {block before when} {
    set after [cell_table $block]
    set changes {}
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $record} {
            lappend changes "$name changed from $record to [dict get $after $name]"
        }
    }
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            lappend changes "$name added ($record)"
        }
    }
    foreach change [lrange $changes 0 19] {
        puts "eco_metal: $change"
    }
    if {[llength $changes]} {
        error "eco_metal: [llength $changes] cells added, removed, moved, turned or resized $when"
    }
    puts "eco_metal: [dict size $after] cells $when, none added, removed, moved, turned or resized"
}

# Procedures of the change list
set ::eco_touched [dict create]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    return $net
}

proc eco_pin {inst_name pin_name} {
    set iterm [[eco_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_metal: cell $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] $net
    }
}

# Loads of a net as a list of cell and pin names
proc eco_loads {net_name} {
    set loads {}
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# Net on a pin, as a name
proc eco_net_of {inst_name pin_name} {
    set net [[eco_pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco_metal: $inst_name/$pin_name has no net"
    }
    return [$net getName]
}

# A pin leaves its net. dont_touch is lifted on the cell and both nets for the edit and set
# again afterwards, since the database refuses to reconnect a dont_touch cell.
proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        return
    }
    set held [list [$inst isDoNotTouch] [$old isDoNotTouch]]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch [lindex $held 0]
    $old setDoNotTouch [lindex $held 1]
    eco_touch $old
    puts "eco_metal: $inst_name/$pin_name off [$old getName]"
}

# A pin joins a net, which is made if it does not exist
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    eco_disconnect $inst_name $pin_name
    set iterm [eco_pin $inst_name $pin_name]
    set inst [$iterm getInst]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco_metal: new net $net_name"
    }
    if {[$net isSpecial]} {
        error "eco_metal: $net_name is a supply net"
    }
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    eco_touch $net
    puts "eco_metal: $inst_name/$pin_name on $net_name"
}

# Nearest free spare of a kind (spare_<k>_<kind>) to a cell. A spare is free while its
# outputs are open and its inputs are on its cluster's tie nets (spare_<k>_low*).
proc eco_spare {kind near_name} {
    set block [ord::get_db_block]
    set near [eco_inst $near_name]
    set x [expr {([[$near getBBox] xMin] + [[$near getBBox] xMax]) / 2}]
    set y [expr {([[$near getBBox] yMin] + [[$near getBBox] yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(\\d+)_${kind}\$" [$inst getName] -> cluster]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal]
                && ($net eq "NULL" || ![string match "spare_${cluster}_low*" [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)
                            + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_metal: no free spare of kind $kind"
    }
    puts [format "eco_metal: %s is the free %s nearest to %s, %.1f um away" [$best getName] \
        $kind $near_name [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    return [$best getName]
}

# Net on a pin of nearby cells that can take one more load
# A spare flop needs a clock and a reset, and the tree and the reset buffers fill their nets
# up to the library's fanout limit of 8. Among the nets on pin_name of the cells that match
# members within radius_um of near_name, the one with the fewest loads is taken (the nearest
# on a tie), and the step stops if even that one is full.
proc eco_net_with_room {pin_name members near_name radius_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set near [[eco_inst $near_name] getBBox]
    set x [expr {([$near xMin] + [$near xMax]) / 2}]
    set y [expr {([$near yMin] + [$near yMax]) / 2}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match $members [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x,
                                  ([$box yMin] + [$box yMax]) / 2 - $y) / $units}]
        if {$distance > $radius_um} {
            continue
        }
        set net [$iterm getNet]
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        set candidate [list $loads $distance [$net getName]]
        if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]
            || ([lindex $candidate 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "eco_metal: no $members cell within $radius_um um of $near_name"
    }
    lassign $best loads distance name
    if {$loads >= 8} {
        error "eco_metal: every $pin_name net of $members within $radius_um um of $near_name has $loads loads or more"
    }
    puts [format "eco_metal: %s, on %s of %s cells, has %d loads, %.1f um from %s" $name \
        $pin_name $members $loads $distance $near_name]
    return $name
}

# Change list
# The incremental router watches the edits, so it starts before them.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_CHANGES)
if {![dict size $::eco_touched]} {
    error "eco_metal: the change list touched no net"
}
check_cells $block $before "after the change list"

# Touched nets routed again
# A net whose pins all left it is removed.
set rerouted {}
dict for {name net} $::eco_touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "eco_metal: net $name has no pins left and is removed"
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "eco_metal: [llength $rerouted] nets to route again: [join [lsort $rerouted] {, }]"
global_route -end_incremental -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_metal.rpt

# The global router takes a net only where its pins changed, and the detailed router needs
# guides on every net that it routes.
foreach name $rerouted {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "eco_metal: net $name has no route guides"
    }
}

# Detailed route
# A new session can read some of the router's own pin-access jogs back as one diagonal
# segment and stop with DRT-1010 before routing (runs/eco.rst). Those nets are listed in its
# messages, so their wires are destroyed as well and both routers run again.
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set diagonal {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco_metal: net $name of a DRT-1010 message not found"
        }
        lappend diagonal $net
        lappend rerouted [$net getName]
    }
    if {![llength $diagonal]} {
        error "eco_metal: detailed route failed: $message"
    }
    puts "eco_metal: [llength $diagonal] nets with diagonal pin-access jogs are routed again"
    global_route -start_incremental
    foreach net $diagonal {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_metal.rpt
    detailed_route {*}$route_args
}

# The routed change is kept for a look even when a check below fails.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_metal.odb

# No cell may have changed
check_cells $block $before "after the routing"

# Routing and antennas
# A diode would be a new cell, so an antenna violation stops the step.
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] || ![design_is_routed]} {
    error "eco_metal: [llength $unrouted] unrouted nets: [join [lrange $unrouted 0 19] {, }]"
}
if {[check_antennas]} {
    error "eco_metal: antenna violations on the routed nets"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
