# Grid checks

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Every SRAM supply pin must be crossed by a Metal5 strap of its own net.
set block [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
            lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set missed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set origin [[$inst getBBox] xMin]
    set base [[$inst getBBox] yMin]
    set height [$master getHeight]
    set crossed 0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ni {VDD! VDDARRAY! VSS!}} continue
        set net [expr {[$mterm getName] eq "VSS!" ? "VSS" : "VDD"}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [expr {$origin + [$box xMin]}]
                set x1 [expr {$origin + [$box xMax]}]
                if {[$inst getOrient] eq "MX"} {
                    set y0 [expr {$base + $height - [$box yMax]}]
                    set y1 [expr {$base + $height - [$box yMin]}]
                } else {
                    set y0 [expr {$base + [$box yMin]}]
                    set y1 [expr {$base + [$box yMax]}]
                }
                incr pins
                set hit 0
                foreach strap $straps {
                    lassign $strap strap_net sx0 sy0 sx1 sy1
                    if {$strap_net eq $net && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                        set hit 1
                        break
                    }
                }
                if {$hit} { incr crossed } else { incr missed }
            }
        }
    }
    puts "pdn: [$inst getName] [$inst getOrient], $crossed of $pins supply pin shapes crossed by Metal5 straps"
}
if {$missed} {
    error "pdn: $missed SRAM supply pin shapes are crossed by no strap of their net"
}
