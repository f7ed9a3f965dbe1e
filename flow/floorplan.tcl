# Macro groups, halos and channels

# ORFS sources this file inside a procedure, so values that the procedures below share are global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x0 $::core_x0
set core_y0 $::core_y0
set ::core_x1 [expr {[$core xMax] / double($dbu)}]
set ::core_y1 [expr {[$core yMax] / double($dbu)}]
set core_x1 $::core_x1
set core_y1 $::core_y1
set ::site_width 0.48
set ::row_height 3.78
set channel 150.0
set halo_pins 10.0
set halo_other 40.0
# The west column stands off the core's west edge, so that nets between a west channel and
# the logic beyond its macro can pass the macro's west end as well as its east end.
set corridor 40.0
set west_x [expr {$core_x0 + $corridor}]

# Each SRAM is found by its wrapper's instance name; the macro is the only block master below it.
proc find_sram {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one SRAM under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Lower-left corner snapped to the site grid so the rows beside the macro stay whole.
proc place_sram {name orient x y} {
    global dbu core_x0 core_y0 core_x1 core_y1 site_width row_height
    set inst [find_sram $name]
    set master [$inst getMaster]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    if {$x + [$master getWidth] / double($dbu) > $core_x1} { set x [expr {$x - $site_width}] }
    if {$y + [$master getHeight] / double($dbu) > $core_y1} { set y [expr {$y - $row_height}] }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc sram_size {name} {
    global dbu
    set master [[find_sram $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc bounds {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# North-west: record banks, pins facing across their channel
lassign [sram_size u_rec0] width height
set rec0 [place_sram u_rec0 R0 $west_x [expr {$core_y1 - $height}]]
set rec0_y0 [lindex [bounds $rec0] 1]
lassign [sram_size u_rec1] width height
set rec1 [place_sram u_rec1 MX $west_x [expr {$rec0_y0 - $channel - $height}]]

# South-west: transform delay lines
lassign [sram_size u_fftd64] width height
set fftd64 [place_sram u_fftd64 MX $west_x $core_y0]
set fftd64_y1 [lindex [bounds $fftd64] 3]
set fftd128 [place_sram u_fftd128 R0 $west_x [expr {$fftd64_y1 + $channel}]]

# North-east: product buffer over replica spectrum
lassign [sram_size u_product] width height
set product [place_sram u_product R0 [expr {$core_x1 - $width}] [expr {$core_y1 - $height}]]
set product_y0 [lindex [bounds $product] 1]
lassign [sram_size u_replica] width height
set replica [place_sram u_replica MX [expr {$core_x1 - $width}] [expr {$product_y0 - $channel - $height}]]

# South-east: zoom banks
lassign [sram_size u_zoom1] width height
set zoom1 [place_sram u_zoom1 MX [expr {$core_x1 - $width}] $core_y0]
set zoom1_y1 [lindex [bounds $zoom1] 3]
set zoom0 [place_sram u_zoom0 R0 [expr {$core_x1 - $width}] [expr {$zoom1_y1 + $channel}]]

# Halos
# A hard placement blockage around each macro keeps 10 um on its pin edge and 40 um on the others.
foreach inst [list $rec0 $rec1 $fftd128 $fftd64 $product $replica $zoom0 $zoom1] {
    lassign [bounds $inst] x0 y0 x1 y1
    set below [expr {[$inst getOrient] eq "R0" ? $halo_pins : $halo_other}]
    set above [expr {[$inst getOrient] eq "R0" ? $halo_other : $halo_pins}]
    set hx0 [expr {max($core_x0, $x0 - $halo_other)}]
    set hy0 [expr {max($core_y0, $y0 - $below)}]
    set hx1 [expr {min($core_x1, $x1 + $halo_other)}]
    set hy1 [expr {min($core_y1, $y1 + $above)}]
    odb::dbBlockage_create $block [expr {round($hx0 * $dbu)}] [expr {round($hy0 * $dbu)}] \
        [expr {round($hx1 * $dbu)}] [expr {round($hy1 * $dbu)}]
    puts [format "floorplan: %-44s %-3s at (%8.2f %8.2f) to (%8.2f %8.2f)" [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# West channel density
# The west macros run from the core's edge and block Metal1 to Metal4, so a net between a
# channel and the logic beyond its macro must go round the column's east end, which global
# placement does not see. Left free, the placer filled the west channels with unrelated logic
# and 394 nets crossed u_fftd128 or u_rec1, of which global routing pushed 40 through the
# macro. A partial blockage of 25% keeps mainly the cells on the macro pins there. The
# crossings fell to 265, and global routing then finds a way round for all of them.
# place.tcl removes the blockage after global placement.
foreach {lower upper} [list $fftd64 $fftd128 $rec1 $rec0] {
    set x0 [lindex [bounds $lower] 0]
    set y0 [expr {[lindex [bounds $lower] 3] + $halo_pins}]
    set x1 [lindex [bounds $lower] 2]
    set y1 [expr {[lindex [bounds $upper] 1] - $halo_pins}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity 25
}

# Channel report
# Each channel is the span shared by its pair, less the two 10 um pin halos. The units listed
# for it are the ones whose registers sit at its macros' pins.
set channels {
    record   {u_rec0 u_rec1}       {u_rec0 u_rec1 u_capture}
    delay    {u_fftd128 u_fftd64}  {u_fftd128 u_fftd64 u_fft.u_stage1 u_fft.u_delay1 u_fft.u_stage2 u_fft.u_delay2}
    product  {u_product u_replica} {u_product u_replica u_code_mult}
    zoom     {u_zoom0 u_zoom1}     {u_zoom0 u_zoom1 u_zoom_store u_zoom_read}
}
set unit_area [dict create]
foreach {channel_name pair units} $channels {
    dict set unit_area $channel_name 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    foreach {channel_name pair units} $channels {
        foreach unit $units {
            if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]]} {
                dict set unit_area $channel_name [expr {[dict get $unit_area $channel_name] + $area}]
            }
        }
    }
}
foreach {channel_name pair units} $channels {
    lassign [bounds [find_sram [lindex $pair 0]]] ax0 ay0 ax1 ay1
    lassign [bounds [find_sram [lindex $pair 1]]] bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set gap [expr {max($ay0, $by0) - min($ay1, $by1) - 2 * $halo_pins}]
    set free [expr {($x1 - $x0) * $gap}]
    set used [dict get $unit_area $channel_name]
    puts [format "floorplan: channel %-8s %7.1f x %5.1f um, placeable %9.0f um2, units %9.0f um2 (%4.1f%%)" \
        $channel_name [expr {$x1 - $x0}] $gap $free $used [expr {100.0 * $used / $free}]]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
