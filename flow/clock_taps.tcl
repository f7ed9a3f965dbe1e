# Clock taps of the SRAMs and the channel roots
# SRAM inputs need about 1 ns of hold at the slow corner, and every one is launched from a
# register on the same tree. Each macro clock pin therefore moves up the tree to a net that
# arrives about 0.6 ns before the mean register arrival, which also lengthens the read window.
# The tree builder hangs the channel roots (flow/clock_roots.tcl) on its macro tree, which
# clocked the zoom channel 0.5 ns after the other registers, so each root also moves to a tap
# that makes its registers' mean arrival the block's. A net is taken only while it drives
# fewer than eight pins, the kit's fanout limit, and never from beyond a macro.
# The tree buffers that a move leaves without loads stay in place, because destroying them
# made the repair_design that follows crash (signal 11 in RepairDesign::repairDriver).

source $::env(E5_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::boxes [macro_boxes]
set mean [mean_clock_arrival clk slow]
set lead 0.6

# Mean of early and late rise arrival at the slow corner; a pin that the clock does not reach
# reads as never.
proc pin_arrival {pin {clock clk}} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        return 1e9
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc is_tree_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets below a net through tree buffers, with the arrival and place of their driver
proc tree_below {root {clock clk}} {
    set tree {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            lappend tree [list $net [pin_arrival [$inst getName]/[[$driver getMTerm] getName] $clock] {*}[iterm_xy $driver]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_buffer $inst] || [string match clkroot_* [$inst getName]]} continue
            set child [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$child ne "NULL"} {
                lappend pending $child
            }
        }
    }
    return $tree
}

# Latest tap at or before the target, nearest first among those within the window
proc retap {iterm tree target window} {
    lassign [iterm_xy $iterm] pin_x pin_y
    set best ""
    set best_score ""
    foreach entry $tree {
        lassign $entry net arrival x y
        if {$arrival > $target || [llength [$net getITerms]] > 8} continue
        if {[macro_between $::boxes $x $y $pin_x $pin_y] ne ""} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set score [expr {($target - $arrival > $window ? 10000.0 * ($target - $arrival) : 0.0) + $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    # A tree that reaches nothing before the target gives its earliest net.
    if {$best eq ""} {
        foreach entry $tree {
            lassign $entry net arrival x y
            if {[llength [$net getITerms]] > 8} continue
            if {[macro_between $::boxes $x $y $pin_x $pin_y] ne ""} continue
            if {$best eq "" || $arrival < $best_score} {
                set best $net
                set best_score $arrival
            }
        }
    }
    if {$best eq "" || $best eq [$iterm getNet]} {
        return ""
    }
    $iterm disconnect
    $iterm connect $best
    return [$best getName]
}

# Clock arrival of the registers below a net, through tree buffers and clock gates: the sum
# and count of all of them, then of those behind a port root
proc registers_below {net {clock clk}} {
    set sum 0.0
    set count 0
    set port_sum 0.0
    set port_count 0
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net port
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[is_tree_buffer $load]} {
                set child [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                set below [expr {$port || [string match clkroot_port* [$load getName]]}]
                if {$child ne "NULL"} { lappend pending [list $child $below] }
            } elseif {[string match *lgcp* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set child [[$load findITerm GCLK] getNet]
                    if {$child ne "NULL"} { lappend pending [list $child $port] }
                }
            } elseif {[[$load getMaster] isSequential]} {
                set arrival [pin_arrival [$load getName]/[[$iterm getMTerm] getName] $clock]
                set sum [expr {$sum + $arrival}]
                incr count
                if {$port} {
                    set port_sum [expr {$port_sum + $arrival}]
                    incr port_count
                }
            }
        }
    }
    return [list $sum $count $port_sum $port_count]
}

# The clock of a tree net, up through tree buffers to the port or the clock gate
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Clock gates
# A clock gate hangs at a leaf of its parent tree and its own tree adds a second insertion
# delay, so its registers come late: the replica input registers, which sign-off holds within
# 0.5 ns of the mean as port registers, were clocked 1.05 ns after it at the placement
# estimate even behind a root of their own (trial tree10c), because no net of the gated tree
# arrives early enough. Each gate whose registers' mean arrival lies more than 0.1 ns from the
# block's therefore moves along its parent tree to a tap that brings that mean to the block's.
# Where port roots hang below the gate, their registers set the target, because the roots
# below a gate cannot tap earlier than its output (trial tree10d: the capture port registers
# stayed 0.44 ns late), while the gate's other roots can still move later within its tree.
# The pclk configuration gate is tapped on the pclk tree, to the mean of the free-running pclk
# registers. Left where the tree builder put it, its 567 registers set the pclk mean 0.63 ns
# after the status and read data registers, which sign-off holds within 0.6 ns of it as port
# registers with the configuration itself (layout rel12b).
lassign [registers_below [[$block findBTerm pclk] getNet] pclk] free_sum free_count
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]
        && [pin_arrival [$inst getName]/CLK pclk] < 1e9 && [pin_arrival [$inst getName]/CLK clk] >= 1e9} {
        lassign [registers_below [[$inst findITerm GCLK] getNet] pclk] gated_sum gated_count
        set free_sum [expr {$free_sum - $gated_sum}]
        set free_count [expr {$free_count - $gated_count}]
    }
}
if {$free_count <= 0} {
    error "clock taps: no free-running pclk register"
}
set means [dict create clk $mean pclk [expr {$free_sum / $free_count}]]
puts [format "clock taps: free-running pclk registers at %.3f ns, %d of them" [dict get $means pclk] $free_count]
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    if {[$input getNet] eq "NULL"} continue
    set clock ""
    foreach candidate {clk pclk} {
        if {$clock eq "" && [pin_arrival [$inst getName]/CLK $candidate] < 1e9} {
            set clock $candidate
        }
    }
    if {$clock eq ""} {
        puts "clock taps: gate [$inst getName] is on no clock and stays"
        continue
    }
    set clock_mean [dict get $means $clock]
    lassign [registers_below [[$inst findITerm GCLK] getNet] $clock] sum count port_sum port_count
    if {$count == 0} continue
    if {$port_count > 0} {
        set sum $port_sum
        set count $port_count
    }
    set arrival [pin_arrival [$inst getName]/CLK $clock]
    set registers [expr {$sum / $count}]
    if {abs($registers - $clock_mean) <= 0.1} {
        puts [format "clock taps: gate %s stays, %d registers at %.3f ns" [$inst getName] $count $registers]
        continue
    }
    set target [expr {$clock_mean - ($registers - $arrival)}]
    set old_name [[$input getNet] getName]
    set tap [retap $input [tree_below [tree_root [$input getNet]] $clock] $target 0.1]
    if {$tap eq ""} {
        puts [format "clock taps: gate %s keeps %s, registers at %.3f ns, target %.3f ns" \
            [$inst getName] $old_name $registers $target]
        continue
    }
    puts [format "clock taps: gate %s from %s to %s, %d registers at %.3f ns, target %.3f ns" \
        [$inst getName] $old_name $tap $count $registers $target]
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
dict set means clk $mean
puts [format "clock taps: mean register clock arrival %.3f ns after the gates" $mean]

# SRAM clock pins
# Each macro gets a clock buffer in front of its clock pins, so that the early tap, which sits
# high in the tree and far away, drives one buffer input and not the macro pins.
set buffer_delay 0.1
set target [expr {$mean - $lead - $buffer_delay}]
set clk_tree [tree_below [[$block findBTerm clk] getNet]]
set macro_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set before 0.0
    foreach iterm [$inst getITerms] {
        if {[string match "*CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            set before [expr {max($before, [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]])}]
        }
    }
    if {![llength $pins] || $before <= $target + $buffer_delay} continue

    # Buffer 12 um out from the pin edge, at the pins' centre
    set box [$inst getBBox]
    set macro_y0 [expr {[$box yMin] / double($dbu)}]
    set macro_y1 [expr {[$box yMax] / double($dbu)}]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [iterm_xy $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set y [expr {abs($y - $macro_y0) < abs($y - $macro_y1) ? $macro_y0 - 12.0 : $macro_y1 + 12.0}]
    regexp {^([^./]+)} [$inst getName] -> unit
    set buffer [odb::dbInst_create $block $macro_master clkmacro_$unit]
    set macro_net [odb::dbNet_create $block clkmacro_${unit}_clk]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $pins 0] getNet]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $macro_net
    }
    [$buffer findITerm X] connect $macro_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set old_name [[[$buffer findITerm A] getNet] getName]
    set tap [retap [$buffer findITerm A] $clk_tree $target 0.2]
    if {$tap eq ""} {
        puts "clock taps: no tap before [format %.3f $target] ns for [$inst getName]"
        continue
    }
    puts [format "clock taps: %s from %s to %s, arrival %.3f ns, target %.3f ns" \
        [$inst getName] $old_name $tap $before $target]
}
global_connect

# Channel roots
foreach inst [$block getInsts] {
    if {![string match clkroot_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set clock ""
    foreach candidate {clk pclk} {
        if {$clock eq "" && [pin_arrival [$inst getName]/A $candidate] < 1e9} {
            set clock $candidate
        }
    }
    if {$clock eq ""} {
        puts "clock taps: root [$inst getName] is on no clock and stays"
        continue
    }
    set arrival [pin_arrival [$inst getName]/A $clock]

    # Mean arrival of the root's registers
    set sum 0.0
    set count 0
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_tree_buffer $load]} {
                set child [[$load findITerm [expr {[string match *inv* [[$load getMaster] getName]] ? "Y" : "X"}]] getNet]
                if {$child ne "NULL"} { lappend pending $child }
            } elseif {[[$load getMaster] isSequential]} {
                set sum [expr {$sum + [pin_arrival [$load getName]/[[$iterm getMTerm] getName] $clock]}]
                incr count
            }
        }
    }
    if {$count == 0} continue
    set latency [expr {$sum / $count - $arrival}]

    # The root's own clock, up the tree to the port or the clock gate
    set root [tree_root [$input getNet]]
    set target [expr {[dict get $means $clock] - $latency}]
    set old_name [[$input getNet] getName]
    set tap [retap $input [tree_below $root $clock] $target 0.1]
    if {$tap eq ""} {
        puts "clock taps: no tap before [format %.3f $target] ns for [$inst getName]"
        continue
    }
    puts [format "clock taps: %s from %s to %s, registers at %.3f ns, target %.3f ns" \
        [$inst getName] $old_name $tap [expr {$sum / $count}] $target]
}
estimate_parasitics -placement
report_worst_slack -min

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match "*CLK" $pin] && [$iterm getNet] ne "NULL"} {
            puts [format "clock taps: %s/%s arrives at %.3f ns, registers at %.3f ns" \
                [$inst getName] $pin [pin_arrival [$inst getName]/$pin] $mean]
        }
    }
}
