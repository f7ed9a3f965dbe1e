# Trial: STATUS[4] (waiting) reads one pclk cycle later, through a spare flop, and metal
# revision bit 0 is 1

# STATUS[4] through a spare flop
# apb_waiting drives the STATUS read gate and the scan input of the next flop of its chain.
# The spare flop samples apb_waiting and only the read gate moves to its output, so the chain
# shifts as before. The flop's scan pins stay on its cluster's tie net, so it joins no chain.
set reads {}
foreach {inst pin} [eco_loads apb_waiting] {
    if {$pin ne "SCD"} {
        lappend reads $inst $pin
    }
}
if {[llength $reads] != 2} {
    error "trial_flop: apb_waiting has [expr {[llength $reads] / 2}] loads besides the chain, not one"
}
lassign $reads gate gate_pin
set flop [eco_spare flop $gate]

# Clock and reset: a pclk leaf and an APB reset net of the register file near the flop, each
# with room for one more load (the tree and the reset buffers fill nets up to 8 loads). The
# configuration registers sit behind u_regs.u_config_gate since release 1.2, so the clock leaf
# is taken from the read data registers, which stay on the free-running pclk like waiting_q.
set clock [eco_net_with_room CLK {u_regs.apb_prdata*} $flop 100]
set reset [eco_net_with_room RESET_B {u_regs.*} $flop 100]

eco_connect $flop D apb_waiting
eco_connect $flop CLK $clock
eco_connect $flop RESET_B $reset
eco_connect $flop Q eco_status_waiting_q
eco_connect $gate $gate_pin eco_status_waiting_q

# Metal revision bit 0 from a spare tie-high, as in eco/trial.tcl
set tie u_regs.u_metal_revision_0
set revision [eco_net_of $tie L_LO]
set high [eco_spare tiehi $tie]
eco_disconnect $tie L_LO
eco_connect $high L_HI $revision
