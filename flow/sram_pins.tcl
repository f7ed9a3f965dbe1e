# SRAM pin buffers
# The SRAM inputs allow 0.595 ns of slew and the outputs 64 fF of load, and routed nets at the
# macros' pin edges came out longer than repair had estimated: two BIST enables reached
# 0.81 and 0.68 ns behind single-strength drivers 570 um away, and a data output 70 fF
# (layouts clean5 and clean6). Every SRAM input whose driver lies farther than 200 um, and
# every output whose load lies farther than 120 um, gets a buffer in front of its pin, so that
# the long leg runs between standard cells. The buffers stay free for repair, since a
# dont_touch buffer stops repair_design from buffering the long leg (RSZ-3006).

source $::env(E5_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set input_reach 200.0
set output_reach 120.0

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_y0 [expr {[$box yMin] / double($dbu)}]
    set macro_y1 [expr {[$box yMax] / double($dbu)}]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match *CLK $pin]} continue
        set pin_xy [iterm_xy $iterm]

        # Far ends of the net, seen from the pin
        set far {}
        set reach 0.0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[$iterm isInputSignal] ? ![$other isOutputSignal] : [$other isOutputSignal]} continue
            if {[string match *tie* [[[$other getInst] getMaster] getName]]} continue
            set length [distance $pin_xy [iterm_xy $other]]
            set reach [expr {max($reach, $length)}]
            lappend far $other
        }
        if {![llength $far] && [$iterm isInputSignal]} {
            # Driven from a port
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                set reach [expr {max($reach, [distance $pin_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]])}]
            }
        }
        if {![llength $far] && ![$iterm isInputSignal]} continue
        set limit [expr {[$iterm isInputSignal] ? $input_reach : $output_reach}]
        if {$reach <= $limit} continue

        # Buffer 12 um out from the pin edge, on the side the pin faces
        lassign $pin_xy x y
        set y [expr {abs($y - $macro_y0) < abs($y - $macro_y1) ? $macro_y0 - 12.0 : $macro_y1 + 12.0}]
        set name [regsub -all {[^A-Za-z0-9]+} "srampin_[$inst getName]_$pin" _]
        set buffer [odb::dbInst_create $block $master $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
        } else {
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    $other disconnect
                    $other connect $pin_net
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
        }
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
}
global_connect
set added [llength $buffers]
puts "sram pins: $added pin buffers"
