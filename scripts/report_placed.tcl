# Setup and hold at the slow corner on a placed database (CHECK_ODB), from placement parasitics

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
if {[info exists ::env(CHECK_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3
