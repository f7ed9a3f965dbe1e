# Spares stay where placement legalised them
# Later legalisations for tree, repair and hold cells moved some spare cells by up to 20 um
# more (layout t1, one cluster 48.8 um from its centroid at the end), so they are fixed here.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Channel roots of the clock tree
# The tree builder places its branch buffers on a grid that does not see the macros, so a
# branch below u_rec1 drove leaf clusters in the record channel above it and the routed net
# went round the macro's end (293 ps of clock slew at typical, layout clean5). Each clock
# net's registers inside a macro channel are therefore moved behind a buffer of their own near
# the channel's open end, and the tree builder grows a sub-tree for them from there.

source $::env(E5_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [macro_channels]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

# Clock nets ahead of the tree: the clock ports and the clock gates' outputs
set clock_nets {}
foreach port {clk pclk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}

# A bank gate's registers just outside a channel's open end join the channel root as well.
# Left on the gate's own tree with registers across the macro, they put its branch points
# inside the macro, and the mouth buffers that then took the leaves round it gave 41 clock
# pins up to 326 ps of slew (u_fftd128.u_dout_gate and the fftd BIST group, layout g1c).
set mouth_areas [dict create]
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1 mouth
    if {$mouth eq "east"} {
        dict set mouth_areas $name [list $x1 $y0 [expr {$x1 + 100.0}] $y1 $mouth]
    } else {
        dict set mouth_areas $name [list [expr {$x0 - 100.0}] $y0 $x0 $y1 $mouth]
    }
}

set roots 0
foreach net $clock_nets {
    set gated [expr {[$net getName] ni {clk pclk}}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
            || [string match *lgcp* [$master getName]]} {
            continue
        }
        set channel [channel_of $channels {*}[iterm_xy $iterm]]
        if {$channel eq "" && $gated} {
            set channel [channel_of $mouth_areas {*}[iterm_xy $iterm]]
        }
        if {$channel ne ""} {
            dict lappend groups $channel $iterm
        }
    }

    dict for {channel sinks} $groups {
        if {[llength $sinks] < 2} continue
        lassign [dict get $channels $channel] x0 y0 x1 y1 mouth
        set x [expr {$mouth eq "east" ? $x1 - 20.0 : $x0 + 20.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set name [regsub -all {[^A-Za-z0-9]+} "clkroot_${channel}_[$net getName]" _]

        set buffer [odb::dbInst_create $block $root_master $name]
        set root_net [odb::dbNet_create $block ${name}_clk]
        $root_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $root_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $root_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr roots
        puts [format "clock roots: %-40s %4d registers of %s at (%.1f %.1f)" \
            $name [llength $sinks] [$net getName] $x $y]
    }
}

# Port roots
# Sign-off holds the registers on port paths of clk within 0.5 ns of the mean register clock
# arrival at every corner. On the tree of f592207 the BIST edge registers near the south
# ports were clocked 0.70 ns after the mean at the slow corner (228 of 377 over, layout
# clean7), and at the placement estimate the replica input registers were 0.86 ns late. The
# port registers outside the channels are therefore put behind roots of their own as well,
# one for each clock net and 400 um square of the core, and flow/clock_taps.tcl taps each root
# so that its registers' mean arrival is the block's, as it does for the channel roots.
# The scan and test mode inputs are left out. The chain ends on scan_out are kept, because
# sign-off counts them in mode func, and a chain that ends behind a bank gate was clocked
# 0.504 ns after the mean (u_zoom1.dout[19], layout rel12b). A port register alone in its
# square gets a root too, since only the registers behind port roots set a gate's target.
set port_regs [dict create]
set from_ports [get_ports -quiet {sample_* replica_valid replica_i* replica_q* cand_ready apb_* bist_* rst_n presetn}]
set to_ports [get_ports -quiet {replica_ready cand_* apb_prdata* apb_pready apb_pslverr bist_rdata* scan_out*}]
foreach path [find_timing_paths -from $from_ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path endpoint]} cell] && $cell ne ""} {
        dict set port_regs [[sta::sta_to_db_inst $cell] getName] 1
    }
}
foreach path [find_timing_paths -to $to_ports -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && $cell ne ""} {
        dict set port_regs [[sta::sta_to_db_inst $cell] getName] 1
    }
}
puts "clock roots: [dict size $port_regs] registers on port paths"

set port_roots 0
set bin 400.0
foreach net $clock_nets {
    if {[$net getName] eq "pclk"} continue
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
            || [string match *lgcp* [$master getName]] || ![dict exists $port_regs [$inst getName]]} {
            continue
        }
        lassign [iterm_xy $iterm] x y
        dict lappend groups [expr {int($x / $bin)}]_[expr {int($y / $bin)}] $iterm
    }
    dict for {square sinks} $groups {
        if {[llength $sinks] < 1} continue
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            lassign [iterm_xy $iterm] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $sinks]}]
            set y [expr {$y + $pin_y / [llength $sinks]}]
        }
        set name [regsub -all {[^A-Za-z0-9]+} "clkroot_port${square}_[$net getName]" _]
        set buffer [odb::dbInst_create $block $root_master $name]
        set root_net [odb::dbNet_create $block ${name}_clk]
        $root_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $root_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $root_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr port_roots
        puts [format "clock roots: %-40s %4d port registers of %s at (%.1f %.1f)" \
            $name [llength $sinks] [$net getName] $x $y]
    }
}

# Clock gates beside their registers
# Placement puts a gate next to its enable logic, which can lie across a macro from the
# registers it clocks: u_fftd128.u_dout_gate sat in the delay channel with its 64 registers
# north of u_fftd128, and the mouth buffers that then took its tree round the macro left 32
# clock pins at up to 384 ps of slew (layout g1). A gate that a macro or a channel edge
# separates from its loads therefore moves onto the load nearest their centre, so that its
# tree starts among them, and the enable net takes the long way instead.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [iterm_xy $iterm]
        }
    }
    if {![llength $loads]} continue
    set cx 0.0
    set cy 0.0
    foreach xy $loads {
        set cx [expr {$cx + [lindex $xy 0] / [llength $loads]}]
        set cy [expr {$cy + [lindex $xy 1] / [llength $loads]}]
    }
    set best ""
    foreach xy $loads {
        set distance [expr {abs([lindex $xy 0] - $cx) + abs([lindex $xy 1] - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $xy
            set best_distance $distance
        }
    }
    lassign $best nx ny
    lassign [iterm_xy [$inst findITerm CLK]] gx gy
    set boxes [macro_boxes]
    if {[channel_of $channels $gx $gy] ne [channel_of $channels $nx $ny]
        || [macro_between $boxes $gx $gy $nx $ny] ne ""} {
        $inst setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
        $inst setPlacementStatus PLACED
        incr moved_gates
        puts [format "clock roots: gate %s from (%.1f %.1f) to (%.1f %.1f) beside %d loads" \
            [$inst getName] $gx $gy $nx $ny [llength $loads]]
    }
}

# The tree builder otherwise moves a gate to the centre of all its sinks, those behind
# channel roots included, which put u_fftd128.u_dout_gate back into the delay channel
# (layout g1c). The gates are legalized first and then fixed for the tree step.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

global_connect
puts "clock roots: $roots channel roots, $port_roots port roots, $moved_gates gates moved"
