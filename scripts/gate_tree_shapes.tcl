# Clock gates and their sub-trees over the whole die (DB), in um, for scripts/draw_gate_tree.py
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc fail {message} {
    puts stderr "gate tree shapes: $message"
    exit 1
}

proc box_line {kind box} {
    global dbu
    format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc center_xy {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center_xy [$iterm getInst]]
    }
    list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

# Clock gates
set gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set gates [$inst getName] $inst
    }
}
if {[dict size $gates] == 0} {
    fail "no clock gate (sg13g2_slgcp_1) in $::env(DB)"
}

# Tree roots, one per clock port
set pending {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port in $::env(DB)"
    }
    if {[$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    lappend pending [list [$bterm getNet] free]
}

set out [open $::env(OUT) w]
puts $out "title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : $::env(DB)}]"
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^([^./]+)} [$inst getName] -> unit
    puts $out "[box_line macro [$inst getBBox]] $unit"
}

# Walk the trees, each net owned by the nearest gate above it
# A gate passes the clock from its CLK pin only, and its output net starts a new owner.
set seen [dict create]
set tree_nets {}
set cells 0
set sinks {}
set reached [dict create]
while {[llength $pending]} {
    lassign [lindex $pending 0] net owner
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend tree_nets [list $net $owner]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $gates [$inst getName]]} {
            if {$pin ne "CLK"} continue
            dict set reached [$inst getName] $owner
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk ne "NULL"} {
                lappend pending [list $gclk [$inst getName]]
            }
            continue
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            # Dummy loads from CTS (clkload*) have no output net and are left out.
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $owner]
                    incr cells
                }
            }
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro_pin" : "sink"}]
            lappend sinks [list $kind $owner {*}[iterm_xy $iterm]]
        }
    }
}

# A gate off the clk and pclk trees would be drawn without a sub-tree.
dict for {name inst} $gates {
    if {![dict exists $reached $name]} {
        fail "clock gate $name is not reached from the clk or pclk port"
    }
}

# Gates with their parent
dict for {name inst} $gates {
    puts $out [format "gate %s %s %.2f %.2f" $name [dict get $reached $name] {*}[center_xy $inst]]
}

# Flylines from each tree net's driver to its loads
set lines 0
foreach entry $tree_nets {
    lassign $entry net owner
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_xy $iterm]
        }
    }
    if {$driver eq ""} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        set driver [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        puts $out [format "line %s %.2f %.2f %.2f %.2f" $owner {*}$driver {*}[iterm_xy $iterm]]
        incr lines
    }
}

# Clock pins
foreach entry $sinks {
    puts $out [format "%s %s %.2f %.2f" {*}$entry]
}
close $out
puts stderr "gate tree shapes: [dict size $gates] gates, [llength $tree_nets] tree nets,\
    $cells tree cells, [llength $sinks] clock pins, $lines flylines"
