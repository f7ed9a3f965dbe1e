# Spare cell clusters
# The radius is the largest distance from a logic cell to a cluster's point. It leaves room
# below the limit that scripts/spare_distance.tcl holds the routed layout to, for the spread
# of a cluster's cells in legalisation and for later moves.
set ::spare_pitch 158.0
set ::spare_radius 94.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Keep-out boxes: macros and hard blockages, 5 um wider
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_point_free {x y {margin_um 5.0}} {
    upvar 1 keepouts keepouts dbu dbu
    set margin [expr {$margin_um * $dbu}]
    set px [expr {$x * $dbu}]
    set py [expr {$y * $dbu}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - $margin && $px < $x1 + $margin && $py > $y0 - $margin && $py < $y1 + $margin} {
            return 0
        }
    }
    return 1
}

# Lattice
# A hexagonal lattice of this pitch leaves no point of the plane farther than pitch / sqrt(3)
# (91.2 um) from a lattice point. Points in a keep-out move to the nearest free place within
# 60 um, or are dropped.
proc spare_nearest_free {x y} {
    upvar 1 keepouts keepouts dbu dbu core_x0 core_x0 core_x1 core_x1 core_y0 core_y0 core_y1 core_y1
    for {set step 0} {$step <= 60} {incr step 10} {
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            set px [expr {$x + $dx * $step}]
            set py [expr {$y + $dy * $step}]
            if {$px < $core_x0 + 20.0 || $px > $core_x1 - 20.0 || $py < $core_y0 + 5.0 || $py > $core_y1 - 5.0} continue
            if {[spare_point_free $px $py]} {
                return [list $px $py]
            }
        }
    }
    return ""
}

set points {}
set row_pitch [expr {$::spare_pitch * sqrt(3.0) / 2.0}]
set rows [expr {int(($core_y1 - $core_y0) / $row_pitch) + 1}]
set columns [expr {int(($core_x1 - $core_x0) / $::spare_pitch) + 1}]
set lattice_y0 [expr {$core_y0 + (($core_y1 - $core_y0) - ($rows - 1) * $row_pitch) / 2.0}]
set lattice_x0 [expr {$core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $::spare_pitch) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$lattice_y0 + $row * $row_pitch}]
    set offset [expr {($row % 2) ? $::spare_pitch / 2.0 : 0.0}]
    for {set column -1} {$column <= $columns} {incr column} {
        set x [expr {$lattice_x0 + $offset + $column * $::spare_pitch}]
        if {$x < $core_x0 - $::spare_pitch / 4.0 || $x > $core_x1 + $::spare_pitch / 4.0} continue
        set point [spare_nearest_free $x $y]
        if {$point ne ""} {
            lappend points $point
        }
    }
}
set lattice_points [llength $points]

# Fix-up at uncovered logic cells
# Points are binned by the radius, so a cell needs only its own bin and the eight around it.
proc spare_bin_add {x y} {
    lappend ::spare_bins([expr {int($x / $::spare_radius)}],[expr {int($y / $::spare_radius)}]) [list $x $y]
}

proc spare_covered {x y} {
    set bx [expr {int($x / $::spare_radius)}]
    set by [expr {int($y / $::spare_radius)}]
    set limit [expr {$::spare_radius * $::spare_radius}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [expr {$bx + $i}],[expr {$by + $j}]
            if {![info exists ::spare_bins($key)]} continue
            foreach point $::spare_bins($key) {
                lassign $point px py
                if {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y) <= $limit} {
                    return 1
                }
            }
        }
    }
    return 0
}

array unset ::spare_bins
foreach point $points {
    spare_bin_add {*}$point
}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "sg13g2_antenna*" [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Global placement leaves some cells in halos, which legalisation moves out.
    if {[spare_point_free $x $y 0.0]} {
        lappend cells [list $x $y]
    }
}
foreach cell [lsort -real -index 0 [lsort -real -index 1 $cells]] {
    lassign $cell x y
    if {![spare_covered $x $y]} {
        lappend points [list $x $y]
        spare_bin_add $x $y
    }
}

# Cluster contents: name, master, the input tie that each input pin takes
set spare_kinds {
    nand2  sg13g2_nand2_1    {A low B low}
    nor2   sg13g2_nor2_1     {A low B low}
    inv    sg13g2_inv_1      {A low}
    buf    sg13g2_buf_4      {A low}
    and_or sg13g2_a21o_1     {A1 low_gate A2 low_gate B1 low_gate}
    mux2   sg13g2_mux2_1     {A0 low_gate A1 low_gate S low_gate}
    flop   sg13g2_sdfrbpq_1  {CLK low_flop D low_flop RESET_B low_flop SCD low_flop SCE low_flop}
    tiehi  sg13g2_tiehi      {}
    tielo  sg13g2_tielo      {}
}
# Three input ties keep each tie net within the fanout limit of 8.
set spare_ties {tie low tie_gate low_gate tie_flop low_flop}

set db [ord::get_db]
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Cells of a cluster go side by side in three rows about the point, on the site grid, and the
# detailed placer legalises them with the rest.
set site_width 0.48
set row_height 3.78
set spare_cells 0
set index 0
foreach point $points {
    lassign $point x y
    set row_y [expr {$core_y0 + round(($y - $row_height - $core_y0) / $row_height) * $row_height}]
    set start_x [expr {$core_x0 + round(($x - 8.0 - $core_x0) / $site_width) * $site_width}]
    set cursor(0) $start_x
    set cursor(1) $start_x
    set cursor(2) $start_x
    set slot 0
    set cluster {}
    foreach {tie net} $spare_ties {
        lappend cluster $tie sg13g2_tielo {} $net
    }
    foreach {kind master pins} $spare_kinds {
        lappend cluster $kind $master $pins {}
    }
    foreach {kind master_name pins net_kind} $cluster {
        set master [spare_master $master_name]
        set name spare_${index}_$kind
        set inst [odb::dbInst_create $block $master $name]
        set line [expr {$slot % 3}]
        $inst setLocation [expr {round($cursor($line) * $dbu)}] \
            [expr {round(($row_y + $line * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor($line) [expr {$cursor($line) + [$master getWidth] / double($dbu)}]
        incr slot
        if {$net_kind ne ""} {
            set net [odb::dbNet_create $block spare_${index}_$net_kind]
            [$inst findITerm L_LO] connect $net
        }
        foreach {pin net_kind} $pins {
            [$inst findITerm $pin] connect [$block findNet spare_${index}_$net_kind]
        }
        # A dont_touch flop stops the clock tree builder (ODB-0370), so the flop stays free.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        incr spare_cells
    }
    incr index
}

puts "spares: $index clusters ($lattice_points on the lattice), $spare_cells cells,\
    [llength $cells] logic cells outside keep-outs"
