# Probe of eco_net_with_room (flow/eco_metal.tcl) on a routed base, from the project root:
#   DB=.../6_final.odb openroad -exit -no_init tests/eco/net_with_room.tcl
# It loads only the procedures, asks for room on a full clock leaf and within 0.1 um, which
# must both fail, and then for the trial flop of eco/trial_flop.tcl, which must succeed.
read_db $::env(DB)
set text [read [open flow/eco_metal.tcl]]
foreach name {eco_inst eco_net_with_room} {
    set start [string first "proc $name " $text]
    set end $start
    while {!([info complete [string range $text $start $end]] && [string index $text $end] eq "\}" && [llength [string range $text $start $end]] == 4)} { incr end }
    eval [string range $text $start $end]
}
# a full leaf: a CLK net with 8 loads and one of its sinks
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set loads {}
    foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend loads [[$it getInst] getName] } }
    if {[llength $loads] == 8} { set full $net; set sinks $loads; break }
}
puts "full leaf [$full getName]: $sinks"
set sink [lindex $sinks 1]
set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $sink]
puts "pattern $pattern"
set expect [list \
    "a full leaf"      [list CLK $pattern $sink 100]            1 \
    "nothing in reach" [list CLK {u_regs.*} spare_52_flop 0.1] 1 \
    "the trial flop"   [list CLK {u_regs.*} spare_52_flop 100] 0]
set failed 0
foreach {case arguments refused} $expect {
    set code [catch {eco_net_with_room {*}$arguments} message]
    puts "$case: $message"
    if {$code != $refused} {
        puts "net_with_room: FAIL on $case, [expr {$code ? {refused} : {accepted}}]"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "net_with_room: PASS, a full leaf and no cell in reach refused, the trial's leaf taken"
