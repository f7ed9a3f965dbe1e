# Scan chains by location
# Chains 0 to 6 take the clk flops and chain 7 the pclk flops. Each clk chain covers one
# vertical stripe of the core, going north on its west half and back south on its east half,
# so that both ends lie near the scan pins on the south edge.

# ORFS sources this file inside a procedure, so the block and bin size are global.
set ::block [ord::get_db_block]
set block $::block
set ::bin [expr {20.0 * [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
}

# The one flop D pin that a Q net feeds, or nothing
proc only_flop_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {![is_scan_flop [$load getInst]] || [[$load getMTerm] getName] ne "D"} { return "" }
    return [$load getInst]
}

# Flops by clock domain
set domain [dict create]
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "scan: [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    dict set domain [$inst getName] $clock
    dict lappend flops $clock $inst
}

# Synchronizer stages stay together
# A flop whose D comes from a tie or from the other clock's flop, and whose Q feeds one flop
# of its own clock alone, starts a synchronizer. Its stages are stitched in order so that a
# chain never ends on, or branches from, a first stage.
proc d_source {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    return [$driver getInst]
}
set follower [dict create]
set synchronizers 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [d_source $inst]
    if {$source eq ""} continue
    set source_master [[$source getMaster] getName]
    set foreign [expr {[is_scan_flop $source] && [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
    if {!$foreign && ![string match "sg13g2_tie*" $source_master]} continue
    set next [only_flop_load [[$inst findITerm Q] getNet]]
    if {$next eq "" || [dict get $domain [$next getName]] ne [dict get $domain [$inst getName]]} continue
    dict set follower [$inst getName] $next
    incr synchronizers
}
set units {clk {} pclk {}}
set taken [dict create]
foreach clock {clk pclk} {
    foreach inst [dict get $flops $clock] {
        if {![dict exists $follower [$inst getName]]} continue
        set segment [list $inst]
        dict set taken [$inst getName] 1
        set next [dict get $follower [$inst getName]]
        while {$next ne "" && ![dict exists $taken [$next getName]]} {
            lappend segment $next
            dict set taken [$next getName] 1
            if {[dict exists $follower [$next getName]]} {
                set next [dict get $follower [$next getName]]
            } else {
                set next ""
            }
        }
        dict lappend units $clock $segment
    }
    foreach inst [dict get $flops $clock] {
        if {![dict exists $taken [$inst getName]]} {
            dict lappend units $clock [list $inst]
        }
    }
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# Order within one stripe: north in bins on the west half, south on the east half
proc stripe_order {stripe} {
    global bin
    set located {}
    foreach unit $stripe {
        lassign [unit_location $unit] x y
        lappend located [list $x $y $unit]
    }
    set located [lsort -integer -index 0 $located]
    set half [expr {[llength $located] / 2}]
    set west [lrange $located 0 [expr {$half - 1}]]
    set east [lrange $located $half end]
    set order {}
    foreach {side direction} [list $west -increasing $east -decreasing] {
        set rows [dict create]
        foreach item $side {
            dict lappend rows [expr {int([lindex $item 1] / $bin)}] $item
        }
        set flip 0
        foreach row [lsort -integer $direction [dict keys $rows]] {
            set sorted [lsort -integer -index 0 [dict get $rows $row]]
            if {$flip} { set sorted [lreverse $sorted] }
            foreach item $sorted { lappend order [lindex $item 2] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc split_stripes {units count} {
    set located {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        lappend located [list $x $unit]
    }
    set located [lsort -integer -index 0 $located]
    set flop_total 0
    foreach item $located { incr flop_total [llength [lindex $item 1]] }
    set stripes {}
    set current {}
    set filled 0
    set index 1
    foreach item $located {
        lappend current [lindex $item 1]
        incr filled [llength [lindex $item 1]]
        if {$index < $count && $filled >= $index * $flop_total / double($count)} {
            lappend stripes $current
            set current {}
            incr index
        }
    }
    lappend stripes $current
    return $stripes
}

# Port buffers
# Scan ports get a buffer like every other switching port.
proc port_buffer {name input output x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_location {bterm} {
    global block
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

proc scan_in_net {chain} {
    global block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_port_$chain"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set buffered [odb::dbNet_create $block "scan_in_$chain"]
    port_buffer "scan_in_buffer_$chain" $net $buffered {*}[pin_location $bterm]
    return $buffered
}

proc drive_scan_out {chain source} {
    global block
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input connect $source
        set tie_net $old
    } else {
        if {$driver ne ""} { $driver disconnect }
        set tie_net $net
        set net [odb::dbNet_create $block "scan_out_port_$chain"]
        $bterm connect $net
        port_buffer "scan_out_buffer_$chain" $source $net {*}[pin_location $bterm]
    }
    # A tie left without loads goes, with its net.
    if {$tie_net ne "NULL" && $tie_net ne $net} {
        set tie [driver_of $tie_net]
        set loads 0
        foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$tie_net getBTerms]]
        if {$loads == 0} {
            if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
}

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set chains [concat [split_stripes [dict get $units clk] 7] [list [dict get $units pclk]]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set chain 0
foreach stripe $chains {
    set clock [expr {$chain < 7 ? "clk" : "pclk"}]
    set previous [scan_in_net $chain]
    set length 0
    set first ""
    foreach unit [stripe_order $stripe] {
        foreach inst $unit {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
            if {$first eq ""} { set first [$inst getName] }
            set last [$inst getName]
            incr length
        }
    }
    if {$length == 0} {
        error "scan: chain $chain has no flops"
    }
    drive_scan_out $chain $previous
    puts $report "$chain $clock $length $first $last"
    puts "scan: chain $chain ($clock) $length flops"
    incr chain
}
close $report
puts "scan: [dict size $domain] flops in $chain chains, $synchronizers synchronizer first stages kept inside"
