# Channel roots of the clock tree
# The tree builder places its branch buffers on a grid that does not see the macros, so a
# branch below u_rec1 drove leaf clusters in the record channel above it and the routed net
# went round the macro's end (293 ps of clock slew at typical, layout clean5). Each clock
# net's registers inside a macro channel are therefore moved behind a buffer of their own near
# the channel's open end, and the tree builder grows a sub-tree for them from there.

source $::env(E5_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [macro_channels]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

# Clock nets ahead of the tree: the clock ports and the clock gates' outputs
set clock_nets {}
foreach port {clk pclk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}

set roots 0
foreach net $clock_nets {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
            || [string match *lgcp* [$master getName]]} {
            continue
        }
        set channel [channel_of $channels {*}[iterm_xy $iterm]]
        if {$channel ne ""} {
            dict lappend groups $channel $iterm
        }
    }

    dict for {channel sinks} $groups {
        if {[llength $sinks] < 2} continue
        lassign [dict get $channels $channel] x0 y0 x1 y1 mouth
        set x [expr {$mouth eq "east" ? $x1 - 20.0 : $x0 + 20.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set name [regsub -all {[^A-Za-z0-9]+} "clkroot_${channel}_[$net getName]" _]

        set buffer [odb::dbInst_create $block $root_master $name]
        set root_net [odb::dbNet_create $block ${name}_clk]
        $root_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $root_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $root_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr roots
        puts [format "clock roots: %-40s %4d registers of %s at (%.1f %.1f)" \
            $name [llength $sinks] [$net getName] $x $y]
    }
}
global_connect
puts "clock roots: $roots channel roots"
