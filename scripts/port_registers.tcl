# Clock arrival of the clk registers on port paths against the mean of every clk register

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design_file [open design.json]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $design_file]]]
close $design_file

read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DB)
set clock [expr {[info exists ::env(CLOCK)] && $::env(CLOCK) ne "" ? $::env(CLOCK) : "clk"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "port registers: [file tail $::env(DB)], SPEF [file tail $::env(SPEF)], slow corner"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "port registers: [file tail $::env(DB)], placement estimate, slow corner"
}

# Registers at the ends of functional port paths
# Scan and test mode inputs are left out; the chain ends on scan_out count, as in sign-off's mode func.
set from_ports [get_ports {sample_* replica_valid replica_i* replica_q* cand_ready apb_* bist_* rst_n presetn}]
set to_ports [get_ports {replica_ready cand_* apb_prdata* apb_pready apb_pslverr bist_rdata* scan_out*}]
set names {}
foreach path [find_timing_paths -from $from_ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path endpoint]} cell] && $cell ne ""} {
        lappend names [get_full_name $cell]
    }
}
foreach path [find_timing_paths -to $to_ports -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && $cell ne ""} {
        lappend names [get_full_name $cell]
    }
}

proc clk_arrival {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] name] ne $::clock} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

# Mean of every register of the clock (CLOCK, clk by default)
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
    set arrival [clk_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    puts "port registers: no $::clock register has a clock arrival"
    exit 1
}
set mean [expr {$sum / $count}]

# Port registers by group
set groups [dict create]
foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set arrival [clk_arrival $pin]
    if {$arrival eq ""} continue
    regsub {\[.*$} $name {} group
    regsub {\$.*$} $group {} group
    dict lappend groups $group [expr {$arrival - $mean}]
}
set all {}
puts [format "port registers: mean of %d %s registers %.3f ns" $count $::clock $mean]
puts [format "%-32s %6s %8s %8s" group count "min ns" "max ns"]
dict for {group offsets} $groups {
    set offsets [lsort -real $offsets]
    lappend all {*}$offsets
    puts [format "%-32s %6d %+8.3f %+8.3f" $group [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}
set all [lsort -real $all]
puts [format "port registers: %d, offset from the mean %+.3f to %+.3f ns" [llength $all] [lindex $all 0] [lindex $all end]]
