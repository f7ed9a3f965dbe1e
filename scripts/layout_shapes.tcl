# Outline, macros, cells and pins of a database (CHECK_ODB), in um, for scripts/draw_layout.py
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]

proc box_line {kind box} {
    global dbu
    format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out [box_line macro [$inst getBBox]]
    } elseif {![$master isFiller]} {
        puts $out [box_line cell [$inst getBBox]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [box_line pin $box]
        }
    }
}
close $out
