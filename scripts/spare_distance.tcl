# Distance from every logic cell to the nearest complete spare cluster

set limit [expr {[info exists ::env(SPARE_DISTANCE_UM)] ? $::env(SPARE_DISTANCE_UM) : 100}]
if {![string is double -strict $limit] || $limit <= 0} {
    puts "SPARE DISTANCE FAIL limit '$limit' is not a positive number"
    exit 1
}
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "SPARE DISTANCE FAIL no database in DB"
    exit 1
}
set spread_limit [expr {[info exists ::env(SPARE_SPREAD_UM)] ? $::env(SPARE_SPREAD_UM) : 40}]
if {![string is double -strict $spread_limit] || $spread_limit <= 0} {
    puts "SPARE DISTANCE FAIL spread limit '$spread_limit' is not a positive number"
    exit 1
}
set db $::env(DB)
read_db $db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Cluster contents: role, master, tie net of its inputs
# Each input tie drives its own net, every other output is left without a net.
set roles {
    tie      sg13g2_tielo     {}
    tie_gate sg13g2_tielo     {}
    tie_flop sg13g2_tielo     {}
    nand2    sg13g2_nand2_1   low
    nor2     sg13g2_nor2_1    low
    inv      sg13g2_inv_1     low
    buf      sg13g2_buf_4     low
    and_or   sg13g2_a21o_1    low_gate
    mux2     sg13g2_mux2_1    low_gate
    flop     sg13g2_sdfrbpq_1 low_flop
    tiehi    sg13g2_tiehi     {}
    tielo    sg13g2_tielo     {}
}
set ties {tie low tie_gate low_gate tie_flop low_flop}
set cluster_size [expr {[llength $roles] / 3}]
set role_names {}
foreach {role master net_kind} $roles {
    lappend role_names $role
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
}

# Spare instances by cluster
set members {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_count
    if {![regexp {^spare_(\d+)_([a-z_0-9]+)$} $name -> k role] || $role ni $role_names} {
        lappend failures "instance $name is not a spare cluster member"
        continue
    }
    dict set members [expr {$k}] $role $inst
}

# Completeness of each cluster
set complete {}
set incomplete 0
foreach k [lsort -integer [dict keys $members]] {
    set cluster [dict get $members $k]
    set problems {}
    foreach {tie net_kind} $ties {
        set tie_net($net_kind) [$block findNet spare_${k}_$net_kind]
        set expected($net_kind) {}
    }
    foreach {role master net_kind} $roles {
        if {![dict exists $cluster $role]} {
            lappend problems "no spare_${k}_$role"
            continue
        }
        set inst [dict get $cluster $role]
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is [[$inst getMaster] getName], not $master"
            continue
        }
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
        }
        if {$role ne "flop" && ![$inst isDoNotTouch]} {
            lappend problems "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set kind [[$iterm getMTerm] getSigType]
            if {$kind in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne $kind} {
                    lappend problems "$name/$pin is not on a $kind net"
                }
            } elseif {[dict exists $ties $role] && $pin eq "L_LO"} {
                set own [dict get $ties $role]
                if {$net eq "NULL" || $net ne $tie_net($own)} {
                    lappend problems "$name/L_LO does not drive spare_${k}_$own"
                }
            } elseif {[$iterm isInputSignal]} {
                lappend expected($net_kind) "$name/$pin"
                if {$net eq "NULL" || $net ne $tie_net($net_kind)} {
                    set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                    if {$role eq "flop" && $pin in {CLK SCD SCE}} {
                        lappend failures "spare flop $name/$pin is on $on, not spare_${k}_$net_kind, so it may be on a scan chain or clock"
                    }
                    lappend problems "$name/$pin is on $on"
                }
            } elseif {$net ne "NULL"} {
                lappend problems "$name/$pin is not open (net [$net getName])"
            }
        }
    }

    # Nothing but the cluster on its tie nets
    foreach {tie net_kind} $ties {
        set net $tie_net($net_kind)
        if {$net eq "NULL"} {
            lappend problems "no net spare_${k}_$net_kind"
            continue
        }
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$pin ne "spare_${k}_$tie/L_LO" && $pin ni $expected($net_kind)} {
                lappend problems "spare_${k}_$net_kind also reaches $pin"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend problems "spare_${k}_$net_kind reaches a port"
        }
    }

    if {[llength $problems]} {
        incr incomplete
        lappend failures "cluster $k is incomplete: [join $problems {, }]"
        continue
    }
    set points {}
    dict for {role inst} $cluster {
        lappend points {*}[centre $inst]
    }
    dict set complete $k $points
}
if {![dict size $complete]} {
    lappend failures "no complete spare cluster"
}

# Metal revision ties
# Each of the four ID bits keeps its own tie cell, dont_touch and on a net with loads.
set revision_ties 0
foreach inst [$block getInsts] {
    if {![string match "u_regs.u_metal_revision_*" [$inst getName]]} {
        continue
    }
    incr revision_ties
    set name [$inst getName]
    if {![$inst isDoNotTouch]} {
        lappend failures "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend failures "$name/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        } elseif {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            lappend failures "$name/[[$iterm getMTerm] getName] drives no load"
        }
    }
}
if {$revision_ties != 4} {
    lappend failures "$revision_ties metal revision tie cells, expected 4"
}

# Clock nets
# The database marks the clock ports' nets and every net of the tree CLOCK. A clock pin of a
# register or clock gate outside the spares must be on one, or the tree could not be told apart.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
set unmarked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} {
        incr unmarked
        if {$unmarked <= 5} {
            lappend failures "clock pin [$inst getName]/CLK is not on a net marked CLOCK"
        }
    }
}
if {$unmarked > 5} {
    lappend failures "[expr {$unmarked - 5}] more clock pins are not on a net marked CLOCK"
}

# Logic cells
# A cell is on the clock network when an output drives a clock net, or when its input is on
# a clock net and its output is open (the tree builder's load cells).
proc on_clock_net {inst} {
    set clock_input 0
    set output_net 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getSigType] eq "CLOCK"} {
                return 1
            }
            set output_net 1
        } elseif {[$net getSigType] eq "CLOCK"} {
            set clock_input 1
        }
    }
    return [expr {$clock_input && !$output_net}]
}

set logic {}
set skipped [dict create macro 0 filler 0 diode 0 clock 0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        dict incr skipped macro
    } elseif {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
        dict incr skipped filler
    } elseif {$master_name eq "sg13g2_antennanp"} {
        dict incr skipped diode
    } elseif {![$inst isPlaced]} {
        incr unplaced
    } elseif {[on_clock_net $inst]} {
        dict incr skipped clock
    } else {
        lappend logic $inst
    }
}
if {$unplaced} {
    lappend failures "$unplaced standard cells are not placed"
}
if {![llength $logic]} {
    lappend failures "no logic cells"
}

puts "spare distance: $db, limit $limit um"
puts "clock nets: $clock_nets nets marked CLOCK in the database"
puts [format "clusters %d complete, %d incomplete, %d spare cells" [dict size $complete] $incomplete $spare_count]
puts [format "logic cells %d (left out: %d macros, %d fillers and decaps, %d antenna diodes, %d clock network cells)" \
          [llength $logic] [dict get $skipped macro] [dict get $skipped filler] [dict get $skipped diode] [dict get $skipped clock]]
if {[llength $logic]} {
    puts [format "spare share %.2f%% (spare cells over logic cells)" [expr {100.0 * $spare_count / [llength $logic]}]]
}
set missing {}
if {[dict size $members]} {
    for {set k 0} {$k <= [tcl::mathfunc::max {*}[dict keys $members]]} {incr k} {
        if {![dict exists $members $k]} {
            lappend missing $k
        }
    }
}
if {[llength $missing]} {
    puts "cluster numbers without any instance: [join $missing { }]"
}

# Clusters binned by their centroid
# A logic cell's distance to a cluster is the distance to the centroid of its cells, and a
# cluster whose cells spread farther than the spread limit from that centroid fails.
set bin 100.0
set anchors {}
set spread 0.0
set spread_cluster ""
foreach {k points} $complete {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set ax [expr {$sx / $cluster_size}]
    set ay [expr {$sy / $cluster_size}]
    foreach {x y} $points {
        set radius [expr {hypot($x - $ax, $y - $ay)}]
        if {$radius > $spread} {
            set spread $radius
            set spread_cluster $k
        }
        if {$radius > $spread_limit} {
            lappend failures [format "cluster %s spreads %.1f um from its centroid, over %s um" $k $radius $spread_limit]
        }
    }
    dict set anchors $k [list $ax $ay]
    lappend grid([expr {int(floor($ax / $bin))}],[expr {int(floor($ay / $bin))}]) [list $k $ax $ay $points]
}
if {$spread_cluster ne ""} {
    puts [format "widest cluster %s: a member %.1f um from its centroid" $spread_cluster $spread]
}
set die [$block getDieArea]
set rings [expr {int(ceil(max([$die dx], [$die dy]) / $dbu / $bin)) + 1}]

# Nearest complete cluster of each logic cell
set worst -1.0
set worst_cell ""
set worst_cluster ""
set histogram {}
set step 25.0
set over 0
if {[dict size $complete]} {
    foreach inst $logic {
        lassign [centre $inst] cx cy
        set bx [expr {int(floor($cx / $bin))}]
        set by [expr {int(floor($cy / $bin))}]
        set best2 Inf
        set best_k ""
        for {set m 0} {$m <= $rings} {incr m} {
            if {$m > 0 && (($m - 1) * $bin) ** 2 >= $best2} {
                break
            }
            for {set i -$m} {$i <= $m} {incr i} {
                set ring_step [expr {abs($i) == $m ? 1 : 2 * $m}]
                for {set j -$m} {$j <= $m} {incr j $ring_step} {
                    set key [expr {$bx + $i}],[expr {$by + $j}]
                    if {![info exists grid($key)]} {
                        continue
                    }
                    foreach entry $grid($key) {
                        lassign $entry k ax ay points
                        if {($cx - $ax) ** 2 + ($cy - $ay) ** 2 >= $best2} {
                            continue
                        }
                        set best2 [expr {($cx - $ax) ** 2 + ($cy - $ay) ** 2}]
                        set best_k $k
                    }
                }
            }
        }
        set distance [expr {sqrt($best2)}]
        dict incr histogram [expr {int($distance / $step)}]
        if {$distance > $limit} {
            incr over
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell $inst
            set worst_cluster $best_k
        }
    }
}

# Report
if {$worst_cell ne ""} {
    lassign [centre $worst_cell] wx wy
    puts [format "largest distance %.1f um: %s (%s) at (%.1f, %.1f) um, nearest complete cluster %s" \
              $worst [$worst_cell getName] [[$worst_cell getMaster] getName] $wx $wy $worst_cluster]
    puts "distance to the nearest complete cluster, 25 um steps"
    set top [tcl::mathfunc::max {*}[dict keys $histogram]]
    set total [llength $logic]
    for {set b 0} {$b <= $top} {incr b} {
        set count [expr {[dict exists $histogram $b] ? [dict get $histogram $b] : 0}]
        puts [format "  %4.0f - %4.0f um %7d %6.2f%%" [expr {$b * $step}] [expr {($b + 1) * $step}] \
                  $count [expr {100.0 * $count / $total}]]
    }
    if {$worst > $limit} {
        lappend failures [format "largest distance %.1f um exceeds %s um (%s), %d logic cells beyond the limit" \
                              $worst $limit [$worst_cell getName] $over]
    }
} elseif {[dict size $complete]} {
    lappend failures "no distance measured"
}

# Shapes for scripts/spare_picture.py
if {[info exists ::env(SHAPES)] && $::env(SHAPES) ne ""} {
    set out [open $::env(SHAPES) w]
    proc box_line {kind box} {
        global dbu
        format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
    puts $out "limit $limit"
    puts $out [box_line die [$block getDieArea]]
    puts $out [box_line core [$block getCoreArea]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $out [box_line macro [$inst getBBox]]
        }
    }
    foreach inst $logic {
        puts $out [box_line cell [$inst getBBox]]
    }
    dict for {k cluster} $members {
        dict for {role inst} $cluster {
            puts $out [box_line spare [$inst getBBox]]
        }
        if {[dict exists $anchors $k]} {
            puts $out [format "cluster %.2f %.2f" {*}[dict get $anchors $k]]
        } else {
            lassign [centre [lindex [dict values $cluster] 0]] x y
            puts $out [format "broken %.2f %.2f" $x $y]
        }
    }
    if {$worst_cell ne ""} {
        puts $out [format "worst %.2f %.2f %.2f" $wx $wy $worst]
    }
    close $out
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL spare distance: $failure"
    }
    set largest [expr {$worst < 0 ? "not measured" : [format "%.1f um" $worst]}]
    puts "SPARE DISTANCE FAIL [llength $failures] problems, largest distance $largest (limit $limit um)"
    exit 1
}
puts [format "SPARE DISTANCE PASS largest distance %.1f um (limit %s um), %d clusters, spare share %.2f%%" \
          $worst $limit [dict size $complete] [expr {100.0 * $spare_count / [llength $logic]}]]
