# Clock pin slew per macro channel, and clock tree nets that span a macro

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
switch $corner {
    slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
    typ  { set cell_view typ_1p20V_25C;   set sram_view typ_1p20V_25C }
    fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
    default { puts "FAIL clock channels: unknown corner $corner"; exit 1 }
}
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.150}]
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design_file [open design.json]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $design_file]]]
close $design_file

read_liberty $stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$sram_view.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

# Parasitics
# A routed database comes with its SPEF; anything else gets the flow's placement estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF [file tail $::env(SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
}

source [file join [file dirname [info script]] .. flow channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [macro_boxes]
if {[dict size $boxes] != 8} {
    puts "FAIL clock channels: expected 8 macros, found [dict size $boxes]"
    exit 1
}
set channels [macro_channels]

# Tree nets, from each clock port through buffers, inverters and clock gates
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_mux2_*}
set tree_nets {}
set sinks {}
set pending {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "FAIL clock channels: no port $port"
        exit 1
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend tree_nets $net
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
            continue
        }
        if {$through} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
}

# Tree nets with a load that a macro separates from the driver
# Such a load is reached round the macro's end or over it on Metal5.
set separated 0
foreach net $tree_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_xy $iterm]
        }
    }
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
        set driver [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set crossed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set unit [macro_between $boxes {*}$driver {*}[iterm_xy $iterm]]
        if {$unit ne "" && $unit ni $crossed} {
            lappend crossed $unit
        }
    }
    if {[llength $crossed]} {
        incr separated
        puts [format "clock channels: net %s, driver at (%.1f %.1f), loads beyond %s" \
            [$net getName] {*}$driver [join $crossed ", "]]
    }
}

# Worst clock pin slew per channel
set worst [dict create]
set count [dict create]
set over [dict create]
foreach name [concat [dict keys $channels] other] {
    dict set worst $name [list 0.0 none]
    dict set count $name 0
    dict set over $name 0
}
foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "FAIL clock channels: sink $name not found in timing"
        exit 1
    }
    set slew [get_property $pin slew_max]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set channel [channel_of $channels [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$channel eq ""} {
        set channel other
    }
    dict incr count $channel
    if {$slew > $limit} {
        dict incr over $channel
        puts [format "clock channels: %s at %.3f ns, net %s" $name $slew [[$iterm getNet] getName]]
    }
    if {$slew > [lindex [dict get $worst $channel] 0]} {
        dict set worst $channel [list $slew $name]
    }
}

puts "clock channels: corner $corner, wires from $wires, [llength $tree_nets] tree nets, [llength $sinks] clock pins"
puts [format "%-8s %7s %9s %6s  %s" channel pins "worst ns" over "worst pin"]
foreach name [concat [dict keys $channels] other] {
    lassign [dict get $worst $name] slew pin
    puts [format "%-8s %7d %9.3f %6d  %s" $name [dict get $count $name] $slew [dict get $over $name] $pin]
}
puts "clock channels: $separated tree nets have loads that a macro separates from the driver"
set over_total 0
dict for {name count} $over {
    incr over_total $count
}
if {$separated || $over_total} {
    puts "FAIL clock channels: $separated nets across a macro, $over_total clock pins over [format %.3f $limit] ns"
    exit 1
}
puts "PASS clock channels"
