# Fan-out trees of the transform, NCO and memory control registers on a placed database

set slack_window [expr {[info exists ::env(SLACK_WINDOW)] ? $::env(SLACK_WINDOW) : 0.5}]
set share_limit [expr {[info exists ::env(TREE_SHARE)] ? $::env(TREE_SHARE) : 0.4}]
set spread_limit [expr {[info exists ::env(ARRIVAL_SPREAD)] ? $::env(ARRIVAL_SPREAD) : 1.0}]

# Registers by function
# Each stage's counter restarts on its own frame marker, so there is one counter per stage.
# The delay macros' write/read phase is the counter of stages 1 and 2 seen by the macros.
set registers {
    stage_1_counter     {u_fft.u_stage1.count*}
    stage_2_counter     {u_fft.u_stage2.count*}
    stage_3_counter     {u_fft.u_stage3.count*}
    stage_4_counter     {u_fft.u_stage4.count*}
    stage_5_counter     {u_fft.u_stage5.count*}
    stage_6_counter     {u_fft.u_stage6.count*}
    stage_7_counter     {u_fft.u_stage7.count*}
    stage_8_counter     {u_fft.u_stage8.combine*}
    timeline            {u_seq.tick_slot* u_seq.tick_period*}
    delay_1_phase       {u_fft.u_delay1.phase*}
    delay_2_phase       {u_fft.u_delay2.phase*}
    twiddle_1_position  {u_fft.u_twiddle1.position*}
    twiddle_2_position  {u_fft.u_twiddle2.position*}
    twiddle_3_position  {u_fft.u_twiddle3.position*}
    frame_kind          {u_seq.in_kind*}
    output_conjugate    {u_fft.conjugate_last*}
    product_conjugate   {u_code_mult.return_inverse*}
    zoom_bypass         {u_zoom_read.z_valid*}
    output_kind         {u_fft.info_out[6]* u_fft.info_out[7]*}
    pass_mode           {u_seq.mode*}
    list_mode           {u_peak_sort.list_mode*}
    carrier_phase       {u_resampler.phase*}
    code_position       {u_resampler.position*}
    dechirp_phase       {u_zoom_read.chirp*}
    bist_enable         {u_bist_mux.mem_bist_en*}
    bist_mode           {u_bist_mux.mode*}
}
if {[info exists ::env(REGISTERS)]} {
    set registers $::env(REGISTERS)
}

# Inputs
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL control fanout: no database in DB"
    exit 1
}
set db $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $db].sdc"}]
if {![file exists $sdc]} {
    puts "FAIL control fanout: no constraints $sdc"
    exit 1
}
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design_file [open design.json]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $design_file]]]
close $design_file

# Libraries
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Design and constraints
read_db $db
if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set wires "placement parasitics"
}
suppress_message STA 1010

# Fan-out tree of a net through buffers, inverters and delay cells
# Returns the sink pins (instance/pin or port name) and the deepest repeater level.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}

proc tree_sinks {net level} {
    set sinks {}
    set depth $level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {![is_repeater $inst]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [tree_sinks [$output getNet] [expr {$level + 1}]] more deeper
                lappend sinks {*}$more
                set depth [expr {max($depth, $deeper)}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
    }
    return [list $sinks $depth]
}

proc flop_tree {inst} {
    set sinks {}
    set depth 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [tree_sinks [$iterm getNet] 0] more deeper
            lappend sinks {*}$more
            set depth [expr {max($depth, $deeper)}]
        }
    }
    return [list $sinks $depth]
}

# The database escapes the brackets of bus bits in instance names, the timer does not.
proc db_inst {name} {
    return [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
}

proc max_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [expr {max($rise, $fall)}]
}

# Worst path from a set of flops
# The tree delay runs from Q to the first input that is not a repeater, and its share is
# taken of the data path with the clock-to-Q delay. The arrival at a clock pin cannot be
# used for that, since the clock gates' enables reach it as data.
proc worst_path {cells} {
    set worst {}
    foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 1] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {![llength $worst]} {
        return {}
    }

    # Any later timing query can free the path, so everything is read from it first.
    set slack [get_property $worst slack]
    set start_pin [get_property $worst startpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name [get_property $worst endpoint]]
    set steps {}
    foreach point [get_property $worst points] {
        lappend steps [get_property $point pin] [get_property $point arrival]
    }

    set launch {}
    set tree_end {}
    foreach {pin arrival} $steps {
        if {![llength $launch]} {
            if {[get_full_name $pin] eq $start} {
                set launch $arrival
            }
            continue
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst NULL
        if {[llength [get_cells -quiet -of_objects $pin]]} {
            set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
        }
        if {$inst eq "NULL" || ![is_repeater $inst]} {
            set tree_end $arrival
            break
        }
    }
    set arrival [lindex $steps end]
    set tree [expr {[llength $tree_end] ? $tree_end - $launch : $arrival - $launch}]
    set start_cell [get_cells -of_objects $start_pin]
    set clock_to_q 0.0
    foreach edge [get_timing_edges -from [get_pins -of_objects $start_cell -filter "is_clock==1"] -to $start_pin] {
        set clock_to_q [expr {max($clock_to_q, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
    set share [expr {$tree / ($arrival - $launch + $clock_to_q)}]
    return [list $slack $tree $share $start $end]
}

# SRAM control pins by macro
set control_pattern {^[AB]_(MEN|WEN|REN|ADDR|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN|BIST_ADDR)(\[\d+\])?$}
set control_pins {}
set macro_of {}
foreach memory [get_cells -filter "is_memory==1" *] {
    foreach pin [get_pins -of_objects $memory] {
        set port [get_property $pin lib_pin_name]
        if {[regexp $control_pattern $port]} {
            lappend control_pins $pin
            dict set macro_of [get_full_name $pin] [get_full_name $memory]
        }
    }
}
set memory_count [llength [get_cells -filter "is_memory==1" *]]

# Latest arrival at each macro's control pins from a set of flops, and the worst slack there
# A_BIST_EN has no timing check in the macro views, so a pin that the tree drives directly
# is read from its own arrival.
proc macro_arrivals {cells sinks} {
    global control_pins macro_of
    set latest {}
    set worst {}
    set paths [find_timing_paths -from $cells -to $control_pins -path_delay max \
                   -group_path_count 10000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
        lappend ends [get_full_name [get_property $path endpoint]] \
            [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]
    }
    foreach {end arrival slack} $ends {
        set memory [dict get $macro_of $end]
        if {![dict exists $latest $memory] || $arrival > [dict get $latest $memory]} {
            dict set latest $memory $arrival
        }
        if {![llength $worst] || $slack < $worst} {
            set worst $slack
        }
    }
    foreach sink $sinks {
        if {![dict exists $macro_of $sink]} {
            continue
        }
        set memory [dict get $macro_of $sink]
        set arrival [max_arrival [get_pins $sink]]
        if {![dict exists $latest $memory] || $arrival > [dict get $latest $memory]} {
            dict set latest $memory $arrival
        }
    }
    return [list $latest $worst]
}

proc flop_cells {pattern} {
    set flops {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    return $flops
}

# The review conditions are flagged apart. A clone is called for only where the tree is a
# large share of a path near the worst slack, or where the macro arrivals spread and the
# latest of them is near the worst slack, because elsewhere a copy would buy slack that no
# path needs.
proc judge {slack share spread pin_slack} {
    global design_slack slack_window share_limit spread_limit
    set near [expr {$slack - $design_slack <= $slack_window}]
    set wide [expr {$share >= $share_limit}]
    set spreads [expr {[string is double -strict $spread] && $spread > $spread_limit}]
    set pin_near [expr {[string is double -strict $pin_slack] && $pin_slack - $design_slack <= $slack_window}]
    set flags {}
    foreach flag {near wide spreads} label {slack tree spread} {
        if {[set $flag]} {
            lappend flags $label
        }
    }
    set flags [expr {[llength $flags] ? [join $flags ,] : "-"}]
    set decision [expr {($near && $wide) || ($spreads && $pin_near) ? "clone" : "keep"}]
    return [list $flags $decision]
}

set design_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set design_ends "[get_full_name [get_property $design_path startpoint]] -> [get_full_name [get_property $design_path endpoint]]"
puts "control fanout: $db, $sdc, slow_1p08V_125C, $clocks clocks, $wires"
puts [format "design worst setup slack %.3f ns (%s)" $design_slack $design_ends]
puts [format "flags: slack within %.2f ns of the worst, tree %.0f%% of the path or more, macro arrivals spread over %.2f ns" \
          $slack_window [expr {100 * $share_limit}] $spread_limit]
puts [format "%-19s %4s %6s %5s %7s %6s %5s %6s %6s %6s %6s %7s  %-18s %s" \
          register bits fanout depth slack tree share macros first last spread "at pin" flags verdict]

# Named registers
set failures {}
set named {}
set clones 0
set details {}
foreach {name patterns} $registers {
    set cells {}
    foreach pattern $patterns {
        set matched [flop_cells $pattern]
        if {![llength $matched]} {
            lappend failures "$name: $pattern matches no register"
        }
        lappend cells {*}$matched
    }
    if {![llength $cells]} {
        continue
    }

    set fanout 0
    set depth 0
    set widest ""
    set tree_max 0.0
    set all_sinks {}
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        dict set named $cell_name 1
        set inst [db_inst $cell_name]
        lassign [flop_tree $inst] sinks levels
        if {[llength $sinks] > $fanout} {
            set fanout [llength $sinks]
            set widest $cell_name
        }
        set depth [expr {max($depth, $levels)}]
        lappend all_sinks {*}$sinks
        set launch 0.0
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            set launch [expr {max($launch, [max_arrival $pin])}]
        }
        foreach sink $sinks {
            set pin [get_pins -quiet $sink]
            if {[llength $pin]} {
                set tree_max [expr {max($tree_max, [max_arrival $pin] - $launch)}]
            }
        }
    }

    set worst [worst_path $cells]
    if {![llength $worst]} {
        lappend failures "$name has no constrained path"
        continue
    }
    lassign $worst slack tree share start end

    lassign [macro_arrivals $cells $all_sinks] latest pin_slack
    set macro_note ""
    set pin_column [expr {[llength $pin_slack] ? [format %.3f $pin_slack] : "-"}]
    if {[dict size $latest]} {
        set order [lsort -real -stride 2 -index 1 $latest]
        set first [format %.3f [lindex $order 1]]
        set last [format %.3f [lindex $order end]]
        set spread [format %.3f [expr {$last - $first}]]
        set reached "[dict size $latest]/$memory_count"
        set macro_note ", earliest [lindex $order 0], latest [lindex $order end-1]"
        if {![llength $pin_slack]} {
            append macro_note ", no macro pin with a timing check"
        }
    } else {
        lassign {- - - -} first last spread reached
    }

    lassign [judge $slack $share $spread $pin_column] flags decision
    if {$decision eq "clone"} {
        incr clones
    }
    puts [format "%-19s %4d %6d %5d %7.3f %6.3f %4.0f%% %6s %6s %6s %6s %7s  %-18s %s" \
              $name [llength $cells] $fanout $depth $slack $tree [expr {100 * $share}] \
              $reached $first $last $spread $pin_column $flags $decision]
    lappend details [format "  %-19s widest %s, longest tree %.3f ns, worst path %s -> %s%s" \
                         $name $widest $tree_max $start $end $macro_note]
}
puts "worst paths and widest bits"
foreach line $details {
    puts $line
}

# Survey of every other register with a wide tree
set survey_fanout [expr {[info exists ::env(SURVEY_FANOUT)] ? $::env(SURVEY_FANOUT) : 64}]
puts "other registers with a tree of at least $survey_fanout sinks"
puts [format "%-50s %6s %5s %7s %6s %5s  %-18s %s" register fanout depth slack tree share flags verdict]
set surveyed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    if {[dict exists $named [get_full_name $cell]]} {
        continue
    }
    lassign [flop_tree $inst] sinks levels
    if {[llength $sinks] < $survey_fanout} {
        continue
    }
    incr surveyed
    set worst [worst_path $cell]
    if {![llength $worst]} {
        puts [format "%-50s %6d %5d %7s" [get_full_name $cell] [llength $sinks] $levels -]
        continue
    }
    lassign $worst slack tree share
    lassign [judge $slack $share - -] flags decision
    if {$decision eq "clone"} {
        incr clones
    }
    puts [format "%-50s %6d %5d %7.3f %6.3f %4.0f%%  %-18s %s" [get_full_name $cell] [llength $sinks] \
              $levels $slack $tree [expr {100 * $share}] $flags $decision]
}
puts "$surveyed other registers surveyed, $clones call for a clone"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL control fanout: $failure"
    }
    exit 1
}
puts "PASS control fanout"
