# Core outline from the synthesized netlist (CHECK_ODB): cells after buffer removal and scan
# replacement, plus the SRAMs, fill 52% of a 1.6:1 core.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc areas {} {
    global block dbu
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    return [list $count $cells $macros]
}

lassign [areas] count cells macros
puts [format "outline: synthesized %d cells, %.0f um2, macros %.0f um2" $count $cells $macros]
remove_buffers
lassign [areas] count cells macros
puts [format "outline: without synthesis buffers %d cells, %.0f um2" $count $cells]
scan_replace
lassign [areas] count cells macros
puts [format "outline: with scan flops %d cells, %.0f um2" $count $cells]

# Height on the row grid and width on the site grid, closest to 1.6:1
set target 0.52
set ratio 1.6
set site_width 0.48
set row_height 3.78
set core_area [expr {($cells + $macros) / $target}]
set rows [expr {round(sqrt($core_area / $ratio) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($ratio * $height / $site_width)}]
set width [expr {$sites * $site_width}]
set x0 10.08
set y0 11.34
puts [format "outline: core %.2f x %.2f um (%d rows of %d sites), %.3f:1, utilization %.2f%%" \
    $width $height $rows $sites [expr {$width / $height}] [expr {100.0 * ($cells + $macros) / ($width * $height)}]]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $x0 + $width}] [expr {2 * $y0 + $height}]]
