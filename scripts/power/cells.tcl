# Instance classes of a placed or routed e5_acq database for the power breakdown
# Writes cells.tsv (every instance with its unit, class, clock and tree depth) and
# clock_nets.tsv (every clock net with its pin and wire capacitance) into POWER_OUT.

set odb_file $::env(POWER_ODB)
set out $::env(POWER_OUT)
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $odb_file
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "spef"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    set parasitics "placement"
}
set block [ord::get_db_block]

# Units of the specification, by top-level instance
set unit_of_instance {
    u_capture capture u_rec0 capture u_rec1 capture
    u_resampler resampler
    u_fft transform u_fftd128 transform u_fftd64 transform
    u_code_mult code_multiply u_product code_multiply u_replica code_multiply u_replica_in code_multiply
    u_zoom_store zoom u_zoom_read zoom u_zoom0 zoom u_zoom1 zoom
    u_peak_sort peak_sort
    u_seq sequencer
    u_regs apb_registers
    u_bist_mux bist
    u_cdc crossings u_core_reset crossings u_apb_reset crossings
}

proc master_class {master} {
    switch -regexp -- $master {
        {^sg13g2_(fill|decap|antenna)} { return physical }
        {^sg13g2_(sdfrbp|dfrbp|sdfbb|dfrbpq|sdfrbpq)} { return register }
        {^sg13g2_slgcp} { return clock_gate }
        {^RM_IHPSG13_} { return macro }
        {^sg13g2_(tiehi|tielo)$} { return tie }
        {^sg13g2_(buf|inv|dlygate|dlyb)} { return buffer }
        {^sg13g2_} { return logic }
    }
    error "cells: no class for master $master"
}

# Unit from the instance name
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set class($name) [master_class $master]
    set top [lindex [split $name .] 0]
    if {[dict exists $unit_of_instance $top]} {
        set unit($name) [dict get $unit_of_instance $top]
    } elseif {[string match spare_* $name]} {
        set unit($name) spares
    } elseif {[string match {rec_half_read*} $name]} {
        set unit($name) capture
    } elseif {[string match {zoom_read_bank*} $name]} {
        set unit($name) zoom
    }
}

# Clock network, traced from the clock ports
# Every load of a clock net is a tree cell, a gate, a register clock pin, a macro clock pin or
# a data pin (reported). Dummy loads that CTS adds have no loads of their own.
set queue {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    lappend queue [list [$bterm getNet] $port $port 0]
}
set clock_nets {}
set data_loads 0
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net clock gate depth
    set queue [lrange $queue 1 end]
    lappend clock_nets [list $net $clock $gate $depth]
    set net_name [$net getName]
    set driver_of_net($net_name) ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[$iterm isOutputSignal]} {
            set driver_of_net($net_name) $name
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set kind $class($name)
        if {($kind in {clock_gate register} && $pin ne "CLK") || ($kind eq "macro" && ![string match *CLK $pin])} {
            set kind data
        }
        set parent($name) $net_name
        switch -- $kind {
            buffer {
                set out_net ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out_net [$other getNet] }
                }
                set tree($name) [list $clock $gate [expr {$depth + 1}]]
                if {$out_net ne ""} {
                    lappend queue [list $out_net $clock $gate [expr {$depth + 1}]]
                }
            }
            clock_gate {
                set tree($name) [list $clock $gate [expr {$depth + 1}]]
                lappend queue [list [[$inst findITerm GCLK] getNet] $clock $name [expr {$depth + 1}]]
            }
            register - macro {
                set sink($name) [list $clock $gate [expr {$depth + 1}]]
            }
            default {
                incr data_loads
                puts "cells: clock net $net_name reaches $name/$pin ($class($name))"
            }
        }
    }
}

# Units of tree cells and gates, from the sinks below them
foreach name [array names sink] {
    if {![info exists unit($name)]} { error "cells: clock sink $name has no unit" }
    if {$unit($name) eq "spares"} continue
    set node $name
    while {[info exists parent($node)]} {
        set node $driver_of_net($parent($node))
        if {$node eq ""} break
        dict set below($node) $unit($name) 1
    }
}
foreach name [array names tree] {
    if {![info exists below($name)]} {
        set unit($name) none
    } elseif {[dict size $below($name)] == 1} {
        set unit($name) [dict keys $below($name)]
    } else {
        set unit($name) shared
    }
}

# Units of unnamed logic, from the cells it feeds, then from the cells that feed it
proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        if {($direction eq "loads" && !$output) || ($direction eq "drivers" && $output)} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$other isOutputSignal] == $output} continue
            lappend found [[$other getInst] getName]
        }
    }
    return $found
}
set open {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists unit($name)] && $class($name) ni {physical}} { lappend open $inst }
}
foreach direction {loads drivers} {
    while 1 {
        set assigned {}
        set left {}
        foreach inst $open {
            set votes {}
            foreach other [neighbours $inst $direction] {
                if {[info exists unit($other)] && ![info exists tree($other)] && $unit($other) ni {none shared spares}} {
                    dict incr votes $unit($other)
                }
            }
            if {[dict size $votes] == 0} {
                lappend left $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            lappend assigned [$inst getName] $best
        }
        foreach {name best} $assigned { set unit($name) $best }
        set open $left
        if {[llength $assigned] == 0} break
    }
}
foreach inst $open { set unit([$inst getName]) none }
foreach inst [$block getInsts] {
    if {$class([$inst getName]) eq "physical"} { set unit([$inst getName]) physical }
}

# Tree cell kinds by the names that CTS and the flow give them
proc tree_kind {name class} {
    if {$class eq "clock_gate"} { return clock_gate }
    switch -regexp -- $name {
        {^clkbuf_leaf_} { return leaf_buffer }
        {^clkbuf_regs_} { return register_tree_root }
        {^clkbuf_} { return tree_buffer }
        {^delaybuf_} { return delay_buffer }
        {^clkload} { return dummy_load }
        {^clkroot_port} { return port_root }
        {^clkroot_} { return channel_root }
        {^clkmouth_} { return mouth_buffer }
        {^clkmacro_} { return sram_clock_buffer }
    }
    return repair_buffer
}

# Cells
set file [open $out/cells.tsv w]
puts $file "instance\tmaster\tunit\tclass\tkind\tclock\tgate\tdepth"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind ""
    set clock ""
    set gate ""
    set depth ""
    if {[info exists tree($name)]} {
        set kind [tree_kind $name $class($name)]
        lassign $tree($name) clock gate depth
        set row_class clock_tree
        if {$class($name) eq "clock_gate"} { set row_class clock_gate }
    } else {
        set row_class $class($name)
        if {$row_class eq "clock_gate"} {
            error "cells: clock gate $name is not on a clock net"
        }
        if {$row_class eq "buffer"} { set row_class logic }
        if {[info exists sink($name)]} { lassign $sink($name) clock gate depth }
    }
    puts $file [join [list $name $master $unit($name) $row_class $kind $clock $gate $depth] \t]
}
close $file

# Clock nets
set scene [sta::cmd_scene]
set file [open $out/clock_nets.tsv w]
puts $file "net\tclock\tgate\tdepth\tdriver\tloads\tpin_cap_ff\twire_cap_ff"
foreach entry $clock_nets {
    lassign $entry net clock gate depth
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} { error "cells: STA has no net [$net getName]" }
    set loads [expr {[llength [$net getITerms]] - ($driver_of_net([$net getName]) ne "" ? 1 : 0)}]
    puts $file [join [list [$net getName] $clock $gate $depth $driver_of_net([$net getName]) $loads \
        [format %.3f [expr {[$sta_net pin_capacitance $scene max] * 1e15}]] \
        [format %.3f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]] \t]
}
close $file
puts "cells: [array size sink] clock sinks, [array size tree] tree cells and gates,\
 [llength $clock_nets] clock nets, $data_loads clock loads on data pins, parasitics $parasitics"
puts "CELLS DONE"
