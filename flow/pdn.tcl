# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins, and the Metal1 rails reach them by via
# stacks at each crossing. Metal5 straps over the cells are left out because pdngen keeps
# no via stack within about 8 um of one, which left those rails open (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supplies are upright Metal4 pins: VSS! over the full height, VDD! over the
# periphery at the pin edge and VDDARRAY! over the array. Each macro gets Metal5 straps
# that cross every band, placed from its own origin and orientation. The 64x64 array band
# is only 19 um tall, so a uniform pitch could miss it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_width 3.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set height [expr {[$master getHeight] / double($dbu)}]

    # Bands in the macro's own frame, from its supply pins
    set periphery_top 0.0
    set array_bottom $height
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y0 [expr {[$box yMin] / double($dbu)}]
                set y1 [expr {[$box yMax] / double($dbu)}]
                switch [$mterm getName] {
                    VDD! { if {$y1 < $height - 1.0} { set periphery_top [expr {max($periphery_top, $y1)}] } }
                    VDDARRAY! { set array_bottom [expr {min($array_bottom, $y0)}] }
                }
            }
        }
    }

    # Straps in the macro frame: VDD, VSS and VDD across the periphery, then VSS and VDD
    # pairs up the array band, at least one of each.
    set straps [list \
        VDD [expr {0.2 * $periphery_top}] \
        VSS [expr {0.5 * $periphery_top}] \
        VDD [expr {0.8 * $periphery_top}]]
    set band [expr {$height - $array_bottom}]
    set pairs [expr {max(1, int($band / 40.0))}]
    set step [expr {$band / (2.0 * $pairs)}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set base [expr {$array_bottom + 2 * $pair * $step}]
        lappend straps VSS [expr {$base + 0.5 * $step}] VDD [expr {$base + 1.5 * $step}]
    }

    set grid sram_[string map {. _ / _} [$inst getName]]
    # The instance list is read as a pattern, so the name is anchored and its dots escaped.
    set pattern "^[string map {. \\.} [$inst getName]]\$"
    define_pdn_grid -macro -name $grid -instances $pattern -voltage_domains CORE \
        -halo {0 0 0 0} -grid_over_boundary
    foreach {net center} $straps {
        if {[$inst getOrient] eq "MX"} {
            set center [expr {$height - $center}]
        }
        set offset [expr {round(100.0 * ($center - $strap_width / 2.0)) / 100.0}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets $net \
            -offset $offset -pitch [expr {round(200.0 * $height) / 100.0}]
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
