# Hold repair on the routed database
# Wires are extracted as sign-off extracts them and hold is repaired on those parasitics.
# Only the new cells are placed, and the router starts again from the updated guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Flow-only margins off
# 5_1_grt.sdc keeps the stage registers' setup target (flow/cts.tcl) and the extra hold
# uncertainty of the SRAM and BIST port capture pins (flow/route.tcl). The parasitics are
# extracted here, so every pin goes back to the SDC's clock uncertainty.
source $::env(E5_FLOW_DIR)/stages.tcl
unset_clock_uncertainty -setup [stage_clock_pins]
unset_clock_uncertainty -hold [get_pins -quiet {*u_mem/A_CLK *u_mem/B_CLK}]
unset_clock_uncertainty -hold [get_pins -quiet {u_bist_mux.edge_*/CLK}]

# Extraction
# OpenRCX with the kit's rules, the cut resistances of sign-off's extraction, and the
# capacitance scaled per corner as sign-off scales it (C_UNIT 1.12 slow, 0.88 fast). The
# extraction runs on a copy in a session of its own (flow/eco_extract.tcl), because
# extract_parasitics drops the router's patches from the database that it extracts: on layout
# b of 8efa164 the round made no change after its last extraction, routed nothing more, and
# sign-off found 9,789 Min_Area markers on Metal2 to Metal4.
proc extract_corners {name} {
    write_db $::env(RESULTS_DIR)/5_4_eco_extract.odb
    set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
    file delete $::env(EXTRACT_SPEF)
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(E5_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
    set spef $::env(EXTRACT_SPEF)
    if {![file exists $spef]} {
        error "eco: the extraction wrote no $spef"
    }
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set source [open $spef]
        set text [read $source]
        close $source
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" text]} {
            error "eco: no *C_UNIT 1 PF in $spef"
        }
        set target [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
        puts -nonewline $target $text
        close $target
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
}

# First of the offsets (in database units, along the row) at which an instance overlaps no
# other cell and stays inside the core, or "" when none is free
proc free_site_offset {block inst offsets} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set width [expr {[$box xMax] - $x0}]
    set core [$block getCoreArea]
    set low [expr {$x0 + min(0, [tcl::mathfunc::min {*}$offsets])}]
    set high [expr {$x0 + $width + max(0, [tcl::mathfunc::max {*}$offsets])}]
    set neighbours {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= $low || [$other_box xMin] >= $high} continue
        lappend neighbours [list [$other_box xMin] [$other_box xMax]]
    }
    foreach offset $offsets {
        set x [expr {$x0 + $offset}]
        if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
        set free 1
        foreach span $neighbours {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
        if {$free} {
            return $offset
        }
    }
    return ""
}

proc violations {label} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
        $label $setup $hold $slew $load]
}

extract_corners 5_4_eco_before
violations before

# Cells before the repair, by place and master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Drivers of nets over their slew or load limit
# Repair at global route keeps 20% of margin, and a few long nets still came out over the
# limit once extracted. Their drivers are sized up here, which adds no net, so the extracted
# wires stay valid for the repair below.
proc limit_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

proc size_up_violators {} {
    set resized {}
    foreach pin [limit_violations] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            error "eco: no net on violating pin $pin"
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set driver [get_cells -of_objects $candidate]
        }
        if {$driver eq ""} {
            puts "eco: $pin is driven from a port, not sized"
            continue
        }
        set inst [sta::sta_to_db_inst $driver]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> family strength]} {
            puts "eco: $pin, driver [$inst getName] ($master) has no stronger version"
            continue
        }
        set stronger ""
        foreach size {2 4 8 16} {
            if {$size >= 4 * $strength || ($size > $strength && $stronger eq "")} {
                set candidate [[ord::get_db] findMaster ${family}_$size]
                if {$candidate ne "NULL"} {
                    set stronger $candidate
                    if {$size >= 4 * $strength} break
                }
            }
        }
        if {$stronger eq "" || [$inst isDoNotTouch] || $inst in $resized} {
            puts "eco: $pin, driver [$inst getName] ($master) not sized"
            continue
        }
        $inst swapMaster $stronger
        lappend resized $inst
        puts "eco: $pin, driver [$inst getName] from $master to [$stronger getName]"
    }
    return $resized
}

set resized [llength [size_up_violators]]
puts "eco: $resized drivers sized up"

# Clock pins over the slew limit, read on the extraction before any change
set clock_slew_limit 0.150
set slow_clock_pins {}
foreach pin [get_pins -quiet */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $clock_slew_limit} {
        lappend slow_clock_pins [list [sta::sta_to_db_pin $pin] $slew]
    }
}
puts "eco: [llength $slow_clock_pins] clock pins over [format %.3f $clock_slew_limit] ns at slow"

# Incremental routing
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Clock tree nets across a macro, and clock pins over the slew limit
# The mouth pass of the tree step puts a buffer at a channel's open end, but legalization can
# move it back under the macro's end, and its net then crosses the macro (layout b of 8efa164:
# clkmouth_delay_u_fftd128_dout_clk at x 822 against the end of u_fftd128 at 834.4). Such a
# mouth buffer moves along its row to free space just beyond the macro's end. A leaf that
# reaches registers round a macro's end can also come out over the 150 ps clock pin limit
# once extracted: on the same layout a mouth buffer drove six u_fftd128.dout registers north
# of the macro from 650 um away, at 270 ps at typical. Loads over the limit at slow, the corner
# the tree is built for, and more than 200 um from their driver move behind a new buffer of the
# driver's master at their centre, so the long wire drives one input.
source $::env(E5_FLOW_DIR)/channels.tcl
set dbu [$block getDbUnitsPerMicron]
set boxes [macro_boxes]
set mouth_moves 0
foreach net [clock_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set unit [macro_between $boxes {*}[iterm_xy $driver] {*}[iterm_xy $iterm]]
        if {$unit eq ""} continue
        foreach end [list $driver $iterm] {
            set inst [$end getInst]
            if {![string match clkmouth_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
            lassign [dict get $boxes $unit] mx0 my0 mx1 my1
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu)}]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            if {$x0 > $mx1 || $x0 + $width < $mx0} continue
            set pitch [[[$inst getMaster] getSite] getWidth]
            set east [expr {$x0 > ($mx0 + $mx1) / 2.0}]
            set target [expr {$east ? $mx1 + 5.0 : $mx0 - 5.0 - $width}]
            set sites [expr {int(ceil(abs($target - $x0) * $dbu / $pitch))}]
            set step [expr {$east ? $pitch : -$pitch}]
            set offset [free_site_offset $block $inst \
                [lmap k [lsearch -all [lrepeat 300 x] x] {expr {($sites + $k) * $step}}]]
            if {$offset eq ""} {
                puts "eco: no free site beyond $unit for [$inst getName]"
                continue
            }
            set location [$inst getLocation]
            $inst setLocation [expr {[lindex $location 0] + $offset}] [lindex $location 1]
            incr mouth_moves
            puts [format "eco: %s moves %.2f um beyond %s" [$inst getName] [expr {$offset / double($dbu)}] $unit]
        }
    }
}
puts "eco: $mouth_moves mouth buffers moved beyond their macro"

# Only loads far from their driver are taken, since a leaf just over the limit at slow with
# its loads close by meets the limit at typical, and a buffer would only add skew there.
set slow_groups [dict create]
foreach entry $slow_clock_pins {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} continue
    lassign [iterm_xy $driver] dx dy
    lassign [iterm_xy $iterm] lx ly
    if {abs($dx - $lx) + abs($dy - $ly) > 200.0} {
        dict lappend slow_groups [$net getName] $iterm
    }
}
set slew_buffers 0
dict for {name loads} $slow_groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [iterm_xy $iterm] lx ly
        set x [expr {$x + $lx / [llength $loads]}]
        set y [expr {$y + $ly / [llength $loads]}]
    }
    set buffer_name "clkslew_$slew_buffers"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set load_net [odb::dbNet_create $block ${buffer_name}_clk]
    $load_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr slew_buffers
    puts [format "eco: %d loads of %s over the slew limit move behind %s at (%.1f %.1f)" \
        [llength $loads] $name $buffer_name $x $y]
}
global_connect
puts "eco: $slew_buffers clock slew buffers"

# Clock nets over the fanout limit
# The tree builder drove 16 leaf buffers from the first buffer below the peak sorter's port
# root (clkbuf_0_clkroot_port5_2_clk_clk, layout of 7ee9fd5), against the kit's fanout limit of
# 8, and repair_design leaves clock nets alone. The loads of such a net are split, in order of
# x, into groups of at most eight, each behind a new buffer of the driver's master at the
# group's centre, so every load sees one more buffer and the net drives the new buffers.
set fanout_limit 8
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    set master [[$driver getInst] getMaster]
    set loads [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 1] / [llength $group]}]
            set y [expr {$y + [lindex $load 2] / [llength $group]}]
        }
        set name "clkfanout_$splits"
        set buffer [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block ${name}_clk]
        $group_net setSigType CLOCK
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr splits
    }
    puts "eco: [$net getName] drove [llength $loads] loads, now $groups buffers"
}
global_connect
puts "eco: $splits clock fanout buffers"

# Setup repair
# On the layout of 918e434 the BIST enable inputs missed setup by 0.485 ns once extracted,
# where global route had read +0.05 ns. The port roots clock the BIST edge registers near
# the mean arrival, and their enables fan out through a tree of single-strength buffers.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold repair
# The new cells' nets are estimated here and routed only afterwards. In a trial on the layout
# of 244de31, an SRAM input repaired to +0.05 ns ended at -0.12 ns once routed, so the SRAM
# clock pins keep the extra 0.2 ns of hold uncertainty of global route during the repair.
set sram_clocks [get_pins -quiet {*u_mem/A_CLK *u_mem/B_CLK}]
set_clock_uncertainty -hold 0.25 $sram_clocks
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $sram_clocks

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again.
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set added 0
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set changed [$net getName] $net
    }
}
destroy_wires [dict values $changed]
puts "eco: $added cells added, [dict size $changed] nets to route again"

# The incremental route ended with congestion on the layout of f592207 (GRT-0116), where
# the SRAM pin and clock mouth buffers crowd the channel mouths. The detailed router takes
# the few overflowing gcells, and its own check decides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route
# A new session reads some of the router's own pin-access jogs at SRAM and port pins back as
# one diagonal segment and stops with DRT-1010 before routing. Those nets are listed in its
# messages, so their wires are destroyed too and global and detailed routing run again.
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set diagonal {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: net $name of a DRT-1010 message not found"
        }
        lappend diagonal $net
    }
    if {![llength $diagonal]} {
        error "eco: detailed route failed: $message"
    }
    puts "eco: [llength $diagonal] nets with diagonal pin-access jogs are routed again"
    global_route -start_incremental
    destroy_wires $diagonal
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route {*}$route_args
}
set iteration 0
while {[check_antennas] && $iteration < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
}
# Nets that extract in pieces
# The router can join part of a net to a pin at one access point and the rest at another,
# and the extraction then gives two pieces, so that sign-off reads the net as partly without
# parasitics (spare_134_low on layout rel11, both in this round's extraction and in
# sign-off's). Such nets are routed again, up to twice. The extraction runs on a copy in a
# session of its own (flow/eco_pieces.tcl), because it drops the router's patches from the
# database it extracts, and this one is written after it (layout rel11b: 19,306 Min_Area
# markers on Metal2 to Metal4 when the extraction ran here).
proc pieced_nets {block} {
    set list $::env(RESULTS_DIR)/5_4_eco_pieces.txt
    file delete $list
    write_db $::env(RESULTS_DIR)/5_4_eco_check.odb
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(E5_FLOW_DIR)/eco_pieces.tcl >@ stdout 2>@ stderr
    set file [open $list]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![regexp {^pieces (\d+)$} [lindex $lines 0] -> count] || [llength $lines] != $count + 1} {
        error "eco: $list does not list its nets"
    }
    set nets {}
    set ::pieced_loads [dict create]
    foreach line [lrange $lines 1 end] {
        set name [lindex $line 0]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $list not found"
        }
        lappend nets $net
        dict set ::pieced_loads $name [lrange $line 1 end]
    }
    return $nets
}

# Rerouting the same net gave the same pieces on layouts g2 and g2c (spare_122_low, whose
# branch to spare_122_inv/A the extraction did not join). So from the second reroute on,
# each cell with a pin that the extraction does not reach moves a few sites along its row
# to free space, which gives the router other access points. Its nets stay as they are, so
# a spare cluster keeps its tie wiring, and no other cell moves.
proc shift_unreached_cells {block nets} {
    set moved {}
    set touched [dict create]
    foreach net $nets {
        foreach pin [dict get $::pieced_loads [$net getName]] {
            if {![regexp {^(.+)/[^/]+$} $pin -> inst_name]} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || $inst in $moved || [[$inst getMaster] isBlock]
                || [$inst getPlacementStatus] ne "PLACED"} continue
            set pitch [[[$inst getMaster] getSite] getWidth]
            set offset [free_site_offset $block $inst \
                [lmap sites {2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {expr {$sites * $pitch}}]]
            if {$offset eq ""} {
                error "eco: no free site beside $inst_name for $pin"
            }
            set location [$inst getLocation]
            $inst setLocation [expr {[lindex $location 0] + $offset}] [lindex $location 1]
            lappend moved $inst
            puts [format "eco: %s moves %.2f um along its row for %s" $inst_name \
                [expr {$offset / double([$block getDbUnitsPerMicron])}] $pin]
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && ![$other isSpecial]} {
                    dict set touched [$other getName] $other
                }
            }
        }
    }
    return [dict values $touched]
}

# Up to three reroutes of the nets that extract in pieces, the last two with the cells
# that the pieces miss moved beside their places
proc route_pieces {block route_args} {
    for {set round 0} {1} {incr round} {
        set pieced [pieced_nets $block]
        puts "eco: [llength $pieced] nets extract in pieces: [lmap net $pieced {$net getName}]"
        if {![llength $pieced]} {
            return
        }
        if {$round == 3} {
            error "eco: nets still extract in pieces after three reroutes"
        }
        global_route -start_incremental
        if {$round >= 1} {
            foreach net [shift_unreached_cells $block $pieced] {
                if {$net ni $pieced} {
                    lappend pieced $net
                }
            }
        }
        destroy_wires $pieced
        global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
        detailed_route {*}$route_args
    }
}
route_pieces $block $route_args

# Drivers over their limits after the round's own route
# The round's route can send a net on a detour that placement and global routing did not
# see: on layout g2c the D input of u_code_mult.replica_im[3] ran round the end of u_replica
# and came out at 0.134 pF on an o21ai_1 (2.0 ns of slew), and setup fell from +0.314 to
# -0.018 ns. The wires are therefore extracted once more, the drivers of slew and load
# violators are sized up as at the start of the round, and only those cells are legalized
# and their nets routed again.
# Setup is repaired on the same extraction where it is missed, since layout g2c's worst path
# had no limit violation to size: its D input sits on a flop pin whose slew limit is the
# Liberty default.
extract_corners 5_4_eco_routed
violations routed
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set resized [size_up_violators]
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
}
set touched {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]
        || [dict get $placed [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend touched $inst
    }
}
if {![llength $touched]} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]
            && [dict get $placed [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    destroy_wires [dict values $changed]
    puts "eco: [llength $resized] drivers sized up and [llength $touched] cells changed after the route, [dict size $changed] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route {*}$route_args
    route_pieces $block $route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Extracted again, as sign-off will
extract_corners 5_4_eco
violations after
