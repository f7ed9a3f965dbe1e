# Trial: STATUS[4] (waiting) reads inverted, and metal revision bit 0 is 1

# STATUS[4] through a spare inverter
# apb_waiting drives the STATUS read gate and the scan input of the next flop of its chain.
# Only the read gate goes behind the inverter, so the chain shifts as before.
set reads {}
foreach {inst pin} [eco_loads apb_waiting] {
    if {$pin ne "SCD"} {
        lappend reads $inst $pin
    }
}
if {[llength $reads] != 2} {
    error "trial: apb_waiting has [expr {[llength $reads] / 2}] loads besides the chain, not one"
}
lassign $reads gate gate_pin
set inverter [eco_spare inv $gate]
eco_connect $inverter A apb_waiting
eco_connect $inverter Y eco_status_waiting_n
eco_connect $gate $gate_pin eco_status_waiting_n

# Metal revision bit 0 from a spare tie-high
# The revision net keeps its loads and changes driver, and u_regs.u_metal_revision_0 is
# left with its output open.
set tie u_regs.u_metal_revision_0
set revision [eco_net_of $tie L_LO]
set high [eco_spare tiehi $tie]
eco_disconnect $tie L_LO
eco_connect $high L_HI $revision
