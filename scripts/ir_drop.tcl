# Static IR drop of VDD and VSS at the typical corner on a placed or routed database (CHECK_ODB)
# Without a workload (CHECK_VCD unset) every input and register output toggles in a fifth of
# the clk cycles, which is a busy pass of the datapath.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity
if {[info exists ::env(CHECK_VCD)]} {
    read_vcd -scope $::env(CHECK_VCD_SCOPE) $::env(CHECK_VCD)
} else {
    set_power_activity -input -activity 0.2
    set_power_activity -global -activity 0.2
}
report_power -digits 4

# Drop per rail, fed over the TopMetal1 straps that are the block's pins
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/ir"}]
file mkdir $out
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -error_file $out/$net.error.rpt \
        -voltage_file $out/$net.voltage.csv
}
