# SRAM clock taps
# SRAM inputs need about 1 ns of hold at the slow corner, and every one is launched from a
# register on the same tree. Each macro clock pin therefore moves up the tree to a net that
# arrives about 0.6 ns before the mean register arrival, which also lengthens the read window.
# A net is taken only while it drives fewer than eight pins, the kit's fanout limit.

set block [ord::get_db_block]
set lead 0.6
set target [expr {[mean_clock_arrival clk slow] - $lead}]

# Mean of early and late rise arrival at the slow corner; a pin that clk does not reach reads as never.
proc pin_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times clk slow]} {
        return 1e9
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# Tree nets below the clk port, through buffers, with their arrival and root location
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set child [$output getNet]
        if {$child eq "NULL"} continue
        lappend pending $child
        lassign [$inst getLocation] x y
        lappend tree [list $child [pin_arrival [$inst getName]/X] $x $y]
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] macro_x macro_y
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match "*CLK" $pin] || [$iterm getNet] eq "NULL"} continue
        set before [pin_arrival [$inst getName]/$pin]
        if {$before <= $target} continue

        # Latest tap at or before the target, nearest first among those within 0.2 ns of it
        set best ""
        set best_score ""
        foreach entry $tree {
            lassign $entry net arrival x y
            if {$arrival > $target || [llength [$net getITerms]] > 8} continue
            set distance [expr {(abs($x - $macro_x) + abs($y - $macro_y)) / 1000.0}]
            set score [expr {($target - $arrival > 0.2 ? 10000.0 * ($target - $arrival) : 0.0) + $distance}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
            }
        }
        if {$best eq ""} {
            puts "sram clock: no tap before [format %.3f $target] ns for [$inst getName]/$pin"
            continue
        }
        set old [$iterm getNet]
        set old_name [$old getName]
        $iterm disconnect
        $iterm connect $best
        set leftover 0
        foreach other [$old getITerms] { if {[$other isInputSignal]} { incr leftover } }
        if {$leftover == 0} {
            foreach other [$old getITerms] {
                if {[$other isOutputSignal]} { odb::dbInst_destroy [$other getInst] ; break }
            }
            odb::dbNet_destroy $old
        }
        puts [format "sram clock: %s/%s from %s to %s, arrival %.3f ns, target %.3f ns" \
            [$inst getName] $pin $old_name [$best getName] $before $target]
    }
}
estimate_parasitics -placement
report_worst_slack -min

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match "*CLK" $pin] && [$iterm getNet] ne "NULL"} {
            puts [format "sram clock: %s/%s arrives at %.3f ns, registers at %.3f ns" \
                [$inst getName] $pin [pin_arrival [$inst getName]/$pin] [expr {$target + $lead}]]
        }
    }
}
