# Clock tree nets across a macro
# The channel roots (flow/clock_roots.tcl) keep the channel registers off the main tree, but
# the tree builder still leaves a few branch buffers in a channel with loads beyond its macro.
# Every load that a macro separates from its driver, and that sits in a channel or is driven
# from one, is moved behind a new buffer at the channel's open end. The driver then reaches
# that buffer with one bend round the macro's corner.

source $::env(E5_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [macro_boxes]
set channels [macro_channels]
set mouth_master [[ord::get_db] findMaster sg13g2_buf_16]

# Mouth of each channel, 15 um beyond the macros' open ends
set mouths [dict create]
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1 side
    dict set mouths $name [list [expr {$side eq "east" ? $x1 + 15.0 : $x0 - 15.0}] [expr {($y0 + $y1) / 2.0}]]
}

set added 0
foreach net [clock_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [iterm_xy $driver] dx dy
    set driver_channel [channel_of $channels $dx $dy]

    # Separated loads, grouped by the channel whose mouth they pass
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_xy $iterm] lx ly
        if {[macro_between $boxes $dx $dy $lx $ly] eq ""} continue
        set channel [channel_of $channels $lx $ly]
        if {$channel eq ""} {
            set channel $driver_channel
        }
        if {$channel eq "" || $channel eq $driver_channel && [channel_of $channels $lx $ly] ne ""} {
            puts "clock channels: [$net getName] to [[$iterm getInst] getName] crosses a macro outside any channel"
            continue
        }
        dict lappend groups $channel $iterm
    }

    dict for {channel loads} $groups {
        lassign [dict get $mouths $channel] x y
        set name [regsub -all {[^A-Za-z0-9]+} "clkmouth_${channel}_[$net getName]" _]
        set buffer [odb::dbInst_create $block $mouth_master $name]
        set mouth_net [odb::dbNet_create $block ${name}_clk]
        $mouth_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $mouth_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $mouth_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr added
        puts [format "clock channels: %s drives %d loads of %s from (%.1f %.1f)" \
            $name [llength $loads] [$net getName] $x $y]
    }
}
global_connect
estimate_parasitics -placement
puts "clock channels: $added mouth buffers"
