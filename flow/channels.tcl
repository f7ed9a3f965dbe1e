# Macro boxes and the channels between each macro pair

# Boxes in microns, keyed by the wrapper's instance name (u_rec0 for u_rec0.u_mem)
proc macro_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        regexp {^([^./]+)} [$inst getName] -> unit
        set box [$inst getBBox]
        dict set boxes $unit [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    return $boxes
}

# Each channel runs from the core's edge to the far end of its pair, between the pin edges.
# The west pairs open to the east and the east pairs to the west.
proc macro_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set boxes [macro_boxes]
    set channels [dict create]
    foreach {name upper lower side} {
        record  u_rec0    u_rec1    west
        delay   u_fftd128 u_fftd64  west
        product u_product u_replica east
        zoom    u_zoom0   u_zoom1   east
    } {
        lassign [dict get $boxes $upper] ux0 uy0 ux1 uy1
        lassign [dict get $boxes $lower] lx0 ly0 lx1 ly1
        if {$side eq "west"} {
            dict set channels $name [list $core_x0 $ly1 [expr {min($ux1, $lx1)}] $uy0 east]
        } else {
            dict set channels $name [list [expr {max($ux0, $lx0)}] $ly1 $core_x1 $uy0 west]
        }
    }
    return $channels
}

proc channel_of {channels x y} {
    dict for {name box} $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

# A macro separates two points when it spans their box in one direction and lies between
# them in the other, so that every route between them bends round it or crosses it on Metal5.
proc macro_between {boxes ax ay bx by} {
    set x0 [expr {min($ax, $bx)}]
    set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]
    set y1 [expr {max($ay, $by)}]
    dict for {unit box} $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$mx0 <= $x0 && $mx1 >= $x1 && $my0 >= $y0 && $my1 <= $y1} {
            return $unit
        }
        if {$my0 <= $y0 && $my1 >= $y1 && $mx0 >= $x0 && $mx1 <= $x1} {
            return $unit
        }
    }
    return ""
}

# Location of an instance terminal in microns, its pin shapes when it has them
proc iterm_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Tree nets below the clock ports, through buffers, inverters and clock gates
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk pclk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set nets {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}
