# Scan chains of a netlist or database, traced from scan_in to scan_out

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set netlist $::env(NETLIST)
if {[string match *.v $netlist]} {
    read_lef $stdcell/lef/sg13g2_tech.lef
    read_lef $stdcell/lef/sg13g2_stdcell.lef
    set design_file [open design.json]
    foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $design_file]]] {
        read_lef $sram/lef/$macro.lef
    }
    close $design_file
    read_verilog $netlist
    link_design e5_acq
} else {
    read_db $netlist
    write_verilog $::env(SCAN_BUILD)/netlist.v
}
set block [ord::get_db_block]

# Loads reached through buffers and inverters, each with its inversion
# Only scan inputs (SCD) and scan_out ports are returned.
proc scan_loads {net inverted} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $loads
}

# Trace
set failures {}
set chained [dict create]
set report [open $::env(SCAN_BUILD)/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend failures "chain $chain has no scan_in port"
        continue
    }
    set net [$port getNet]
    set inverted 0
    set length 0
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end "an open net after $length flops"
            break
        }
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set end "net [$net getName] after $length flops, with [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        if {$kind eq "port"} {
            set end $target
        } elseif {[dict exists $chained [$target getName]]} {
            set end "[$target getName], which is chained already"
        } else {
            dict set chained [$target getName] $chain
            incr length
            set net [[$target findITerm Q] getNet]
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $end"
        continue
    }
    if {$length == 0} {
        lappend failures "chain $chain holds no flops"
        continue
    }
    puts "scan trace: chain $chain, $length flops, inverted $inverted"
    puts $report "$chain $length $inverted"
}
close $report

# Every scan flop in some chain, spare flops aside, which must stay off every chain
set left_out 0
foreach inst [$block getInsts] {
    if {[string match "spare_*_flop" [$inst getName]]} {
        if {[dict exists $chained [$inst getName]]} {
            lappend failures "spare flop [$inst getName] is on a chain"
        }
        continue
    }
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
        incr left_out
        if {$left_out <= 5} {
            puts "scan trace: [$inst getName] is in no chain"
        }
    }
}
if {$left_out} {
    lappend failures "$left_out scan flops are in no chain"
}
puts "scan trace: [dict size $chained] flops in chains"
foreach failure $failures {
    puts "SCAN FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
