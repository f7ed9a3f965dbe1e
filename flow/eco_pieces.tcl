# Nets whose extraction comes in pieces, for flow/eco.tcl
# This runs in a session of its own, because extract_parasitics drops the router's patches
# from the database that it extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_check.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_check.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_check.spef

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> count rest]} {
    error "eco_pieces: no count of partially unannotated drivers in report_parasitic_annotation"
}
# Each driver line is followed by the loads that its extracted net does not reach.
set block [ord::get_db_block]
set nets {}
set loads [dict create]
set name ""
foreach line [split $rest \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set name ""
        if {$net ne "NULL"} {
            set name [$net getName]
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    } elseif {[regexp {^  (\S+)$} $line -> pin]} {
        if {$name ne ""} {
            dict lappend loads $name $pin
        }
    } else {
        break
    }
}
if {[llength $nets] != $count} {
    error "eco_pieces: $count partially unannotated drivers reported, [llength $nets] nets found"
}
set file [open $::env(RESULTS_DIR)/5_4_eco_pieces.txt w]
puts $file "pieces $count"
foreach name $nets {
    puts $file [list $name {*}[expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]]
}
close $file
