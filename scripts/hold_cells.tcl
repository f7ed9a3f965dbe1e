# Hold cells per macro group on a database (CHECK_ODB)
# A hold cell counts for a group when its chain of hold cells ends on one of the group's macros.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {
    record  {u_rec0 u_rec1}
    delay   {u_fftd128 u_fftd64}
    product {u_product u_replica}
    zoom    {u_zoom0 u_zoom1}
}

proc group_of {name} {
    foreach {group units} $::groups {
        foreach unit $units {
            if {[string match "${unit}.*" $name]} { return $group }
        }
    }
    return ""
}

# Follow the output through further hold cells to the loads
proc hold_loads {inst} {
    set loads {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {[string match "hold*" [$next getName]]} {
                    lappend pending $next
                } else {
                    lappend loads $next
                }
            }
        }
    }
    return $loads
}

set count [dict create record 0 delay 0 product 0 zoom 0 logic 0]
set area [dict create record 0.0 delay 0.0 product 0.0 zoom 0.0 logic 0.0]
foreach inst [$block getInsts] {
    if {![string match "hold*" [$inst getName]]} continue
    set group logic
    foreach load [hold_loads $inst] {
        if {[[$load getMaster] isBlock]} {
            set group [group_of [$load getName]]
            break
        }
    }
    set master [$inst getMaster]
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set total 0
foreach group {record delay product zoom logic} {
    puts [format "hold cells: %-8s %5d cells %8.0f um2" $group [dict get $count $group] [dict get $area $group]]
    incr total [dict get $count $group]
}
puts "hold cells: total $total"
