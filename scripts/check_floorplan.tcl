# Floorplan and scan targets on a placed database (CHECK_ODB) and the flow settings

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Outline and utilization
# Utilization is judged as at the start, without the buffers that placement and the port
# and scan repairs add, and without the spare clusters that follow global placement.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![regexp {^(place|input|output|scan_(in|out)_buffer_)\d} [$inst getName]]
              && ![string match "spare_*" [$inst getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
puts [format "check: core %.2f x %.2f um (%.3f:1), utilization %.1f%%" $core_width $core_height $aspect $utilization]
if {![near $aspect 1.6 0.01]} { lappend failures [format "aspect ratio %.3f, not 1.6" $aspect] }
if {![near $utilization 52.0 1.5]} { lappend failures [format "utilization %.1f%%, not 52%% +-1.5" $utilization] }

# Macro groups: corner, orientation, stacking and channel
# name, orientation, column (west or east), edge it sits on or the partner it faces
set plan {
    u_rec0    R0 west north {}
    u_rec1    MX west {}    u_rec0
    u_fftd64  MX west south {}
    u_fftd128 R0 west {}    u_fftd64
    u_product R0 east north {}
    u_replica MX east {}    u_product
    u_zoom1   MX east south {}
    u_zoom0   R0 east {}    u_zoom1
}
proc find_sram {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
foreach {name orient column edge partner} $plan {
    set inst [find_sram $name]
    if {$inst eq ""} {
        lappend failures "no SRAM under $name"
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend failures "$name is [$inst getOrient], planned $orient"
    }
    if {$column eq "west" && abs([$box xMin] - [$core xMin] - 40.0 * $dbu) > 0.48 * $dbu} { lappend failures "$name does not stand 40 um off the west core edge" }
    if {$column eq "east" && abs([$box xMax] - [$core xMax]) > 0.48 * $dbu} { lappend failures "$name is not on the east core edge" }
    if {$edge eq "north" && abs([$box yMax] - [$core yMax]) > 3.78 * $dbu} { lappend failures "$name is not on the north core edge" }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} { lappend failures "$name is not on the south core edge" }
    if {$partner ne "" && [set other [find_sram $partner]] ne ""} {
        set obox [$other getBBox]
        set gap [expr {[$box yMin] > [$obox yMin] ? [um [expr {[$box yMin] - [$obox yMax]}]] : [um [expr {[$obox yMin] - [$box yMax]}]]}]
        if {![near $gap 150.0 4.0]} { lappend failures [format "channel between %s and %s is %.1f um, not 150" $name $partner $gap] }
    }
}

# Halos: a placement blockage of 10 um on the pin edge and 40 um elsewhere, and no cell inside
set halos {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name orient column edge partner} $plan {
    set inst [find_sram $name]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    set pin_side [expr {round(10.0 * $dbu)}]
    set other_side [expr {round(40.0 * $dbu)}]
    set below [expr {$orient eq "R0" ? $pin_side : $other_side}]
    set above [expr {$orient eq "R0" ? $other_side : $pin_side}]
    set want [list [expr {max([$core xMin], [$box xMin] - $other_side)}] [expr {max([$core yMin], [$box yMin] - $below)}] \
                   [expr {min([$core xMax], [$box xMax] + $other_side)}] [expr {min([$core yMax], [$box yMax] + $above)}]]
    if {$want ni $halos} {
        lappend failures "$name has no halo blockage of 10 um on its pin edge and 40 um elsewhere"
    }
}
# Cells are held out of the halos only once legalized (CHECK_LEGAL=1), since global placement may overlap them.
set intruders 0
foreach inst [$block getInsts] {
    if {![info exists ::env(CHECK_LEGAL)]} break
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
if {$intruders} { lappend failures "$intruders cells lie in macro halos" }

# Pin sides
set die [$block getDieArea]
set sides {
    left   {sample_* replica_*}
    right  {cand_*}
    bottom {apb_* bist_* scan_* test_mode clk rst_n pclk presetn}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set at ""
    if {[$box xMin] <= [$die xMin]} { set at left }
    if {[$box xMax] >= [$die xMax]} { set at right }
    if {[$box yMin] <= [$die yMin]} { set at bottom }
    if {[$box yMax] >= [$die yMax]} { set at top }
    set planned ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set planned $side }
        }
    }
    if {$at ne $planned} {
        lappend failures "pin $name is on the '$at' edge, planned '$planned'"
    }
}

# Scan chains, traced from each scan_in through buffers to its scan_out
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "spare_*_flop" [$inst getName]]} continue
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match "*dbBTerm*" $load]} {
                if {[string match "scan_out*" [$load getName]]} { set ended [$load getName] }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $ended ne ""} break
        incr length
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    puts "check: chain $chain, $length flops, ends at '$ended'"
    if {$ended ne "scan_out\[$chain\]"} { lappend failures "chain $chain does not end at scan_out\[$chain\]" }
}
if {$chains != 8} { lappend failures "$chains scan chains, planned 8" }
if {$chained != $scan_flops} { lappend failures "$chained of $scan_flops scan flops are on a chain" }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $master]} {
        lappend failures "[$inst getName] is a plain flop ($master)"
    }
}

# Routing layers and supply pins
set settings [read [open $::env(E5_FLOW_DIR)/config.mk]]
foreach {variable layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![regexp "export $variable = (\\S+)" $settings -> value] || $value ne $layer} {
        lappend failures "flow setting $variable is not $layer"
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "no $net net"
        continue
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getName] : [[$box getTechLayer] getName]}]
            if {[string match "*TopMetal2*" $layer] || [string match "*TopVia2*" $layer]} {
                lappend failures "$net has a shape on TopMetal2"
                break
            }
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend failures "$net pin on [[$box getTechLayer] getName], planned TopMetal1"
                }
            }
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "check: floorplan and scan targets pass"
