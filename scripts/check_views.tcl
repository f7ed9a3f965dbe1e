# Hand-off views read back in OpenROAD, as chip integration reads them

set design $::env(DESIGN_NAME)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/views_check"}]
file mkdir $out
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL views: $message"
}

proc corner_name {corner} {
    if {![regexp {sg13g2_stdcell_(\w+)\.lib} $::env([string toupper $corner]_LIB_FILES) -> name]} {
        error "views: no standard cell library for corner $corner"
    }
    return $name
}

proc finish {} {
    if {$::failures} {
        puts "views-check FAIL: $::failures misses"
        exit 1
    }
    puts "views-check PASS"
    exit 0
}

# Block as a macro in a small top, by its LEF and both Liberty views (no CHECK_CORNER)
if {![info exists ::env(CHECK_CORNER)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $views/$design.lef
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $views/${design}_[corner_name $corner].lib
    }
    set master [[ord::get_db] findMaster $design]

    # Top with every signal pin on a port of its own
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set base $name
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [lsort -integer [dict get $bits $base]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend declarations "  $direction $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set top [open $out/${design}_top.v w]
    puts $top "module ${design}_top ([join [dict keys $directions] {, }]);"
    puts $top [join $declarations \n]
    puts $top "  $design u_block (\n[join $connections ",\n"]\n  );"
    puts $top "endmodule"
    close $top
    read_verilog $out/${design}_top.v
    link_design ${design}_top

    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    set open_pins 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
    if {$open_pins} {
        fail "$open_pins block pins left open in the top"
    }
    puts "views: top links [llength [$block getBTerms]] ports to the block"

    # Floorplan
    # The margin is a multiple of both track pitches (0.48 and 0.42 um), so the block's pins
    # stay on the top's tracks.
    set dbu [$block getDbUnitsPerMicron]
    set margin 33.6
    set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
    initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite
    source $::env(MAKE_TRACKS)
    place_macro -macro_name u_block -location "$margin $margin" -orientation R0

    # Signal routes to every pin
    place_pins -hor_layers Metal3 -ver_layers Metal2
    set_routing_layers -signal Metal2-Metal5
    global_route
    detailed_route -droute_end_iter 10 -verbose 0
    set markers [detailed_route_num_drvs]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "views: routes to [llength [$block getBTerms]] block pins, $unrouted unrouted, $markers router markers"
    if {$unrouted || $markers} {
        fail "$unrouted nets unrouted and $markers router markers in the top"
    }

    # Supply hookup
    # TopMetal2 straps of the top, joined to the block's TopMetal1 pins by TopVia2
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name top -voltage_domains CORE
    add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 60.0
    define_pdn_grid -macro -name block -instances u_block -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
    pdngen
    foreach name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    incr vias
                }
            }
        }
        puts "views: $name joins the block by $vias TopVia2 vias"
        if {!$vias} {
            fail "$name of the top does not reach the block's supply pins"
        }
    }
    finish
}

# Flat timing of the netlist, SPEF and SDC views at CHECK_CORNER
# The script runs under the flow's make, so the kit views are the flow's own. The PDK's copy
# of the cell Liberty is a later revision, which moved the clk insertion delay by about 20 ps.
set corner $::env(CHECK_CORNER)
set corner_name [corner_name $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $views/$design.v
link_design $design

# Parasitics
# Every net with a load must be annotated, and no net only in part.
read_spef $views/${design}_$corner_name.spef
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded 0
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr loaded
    }
}
puts "views: $corner_name SPEF leaves $loaded loaded nets unannotated and $partial in part"
if {$loaded || $partial} {
    fail "$corner_name SPEF and netlist disagree on $loaded + $partial nets"
}

# Clock insertion delay
# Measured with no driver, derate or uncertainty, as write_timing_model counts it. The period
# plays no part in it.
source /opt/signoff/sdc.tcl
set table [open $out/latency_$corner_name.tsv w]
puts $table "clock\tedge\tmin_ns\tmax_ns\tmean_ns"
foreach clock {clk pclk} {
    create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    sta::with_output_to_variable report \
        [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    set latencies {}
    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
            dict lappend latencies $edge [list $min $max]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $latencies $edge]} {
            fail "no $edge latency reported for $clock at $corner_name"
            continue
        }
        set low [tcl::mathfunc::min {*}[lmap pair [dict get $latencies $edge] {lindex $pair 0}]]
        set high [tcl::mathfunc::max {*}[lmap pair [dict get $latencies $edge] {lindex $pair 1}]]
        puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" $clock $edge $low $high $mean]
        puts [format "views: %s %s %s insertion %.3f to %.3f ns, register mean %.3f ns" \
            $corner_name $clock $edge $low $high $mean]
    }
}
close $table

# Functional mode as sign-off reads it
# The flow's make exports E5_FLOW_SCAN_FREE, which the functional SDC must not see here.
unset -nocomplain ::env(E5_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $views/func.sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s func setup slack %.3f ns, hold slack %.3f ns" $corner_name $setup $hold]
if {$setup < 0 || $hold < 0} {
    fail "func mode misses timing at $corner_name on the views"
}
finish
