# Clock tree flylines over a region of a database (DB), in um, for scripts/draw_clock.py
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]

proc box_line {kind box} {
    global dbu
    format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc overlaps {x0 y0 x1 y1} {
    global region
    lassign $region rx0 ry0 rx1 ry1
    expr {min($x0, $x1) <= $rx1 && max($x0, $x1) >= $rx0 && min($y0, $y1) <= $ry1 && max($y0, $y1) >= $ry0}
}

# Region, the west macro column by default
set die [$block getDieArea]
if {[info exists ::env(REGION)]} {
    set region $::env(REGION)
} else {
    set region [list 0 0 1000 [expr {[$die yMax] / $dbu}]]
}
if {[llength $region] != 4} {
    puts stderr "clock shapes: REGION must be four numbers in um, got '$region'"
    exit 1
}

puts $out "title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : $::env(DB)}]"
puts $out [box_line die $die]
puts $out [format "region %.2f %.2f %.2f %.2f" {*}$region]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^([^./]+)} [$inst getName] -> unit
    puts $out "[box_line macro [$inst getBBox]] $unit"
}

# Tree nets, from each clock port through buffers, inverters and clock gates
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp*}
set pending {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts stderr "clock shapes: no net on port $port"
        exit 1
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
set tree_nets {}
set buffers [dict create]
set sinks {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through 0
        foreach pattern $tree_masters {
            if {[string match $pattern $master]} { set through 1 }
        }
        # A clock gate passes the clock from its clock pin only
        if {$through && [string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            set through 0
        }
        # Dummy loads from CTS (clkload*) have no output net and get no box.
        if {$through} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    dict set buffers [$inst getName] $inst
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set leaf 1
            if {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    lappend tree_nets [list $net $leaf]
}

# One flyline per load, classed by the driver's name and the loads
# Macro clock pins count as leaf loads, because the macros end the tree like registers.
set lines 0
foreach entry $tree_nets {
    lassign $entry net leaf
    set driver ""
    set class [expr {$leaf ? "leaf" : "trunk"}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_xy $iterm]
            if {[regexp {^(clkroot|clkmacro|clkmouth)_} [[$iterm getInst] getName]]} {
                set class root
            }
        }
    }
    if {$driver eq ""} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        set driver [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [iterm_xy $iterm]
        if {![overlaps {*}$driver {*}$load]} continue
        puts $out [format "%s %.2f %.2f %.2f %.2f" $class {*}$driver {*}$load]
        incr lines
    }
}

# Tree cells and register clock pins
dict for {name inst} $buffers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[overlaps $x $y $x $y]} {
        puts $out [box_line buffer $box]
    }
}
foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    if {[overlaps $x $y $x $y]} {
        puts $out [format "sink %.2f %.2f" $x $y]
    }
}
if {$out ne "stdout"} {
    close $out
}
puts stderr "clock shapes: [llength $tree_nets] tree nets, [dict size $buffers] tree cells, $lines flylines in the region"
