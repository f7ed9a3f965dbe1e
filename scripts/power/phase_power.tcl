# Instance power of an e5_acq database for the activity of one phase of the workload run
# The activity file gives each net bit its toggles and its time high within the phase.

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# Port drivers and loads of the specification
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Activity
set file [open $::env(POWER_ACTIVITY)]
lassign [gets $file] key duration_ns
if {$key ne "duration_ns"} { error "phase_power: $::env(POWER_ACTIVITY) has no duration" }
if {$duration_ns <= 0} { error "phase_power: phase of no duration" }
set seconds [expr {$duration_ns * 1e-9}]
while {[gets $file line] >= 0} {
    lassign $line name toggles high_ns
    set activity($name) [list [expr {$toggles / $seconds}] [expr {$high_ns / $duration_ns}]]
}
close $file

set set_pins 0
set open_pins 0
set left_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists activity($name)]} {
        sta::set_power_pin_activity $pin {*}$activity($name)
        incr set_pins
    } else {
        incr open_pins
        if {[llength $left_pins] < 10} { lappend left_pins [get_full_name $pin] }
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}
puts "phase_power: activity on $set_pins pins, none on $open_pins"
if {$open_pins > 0} {
    error "phase_power: no activity for $open_pins pins, e.g. $left_pins"
}

# Instances
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "PHASE POWER DONE $duration_ns ns"
