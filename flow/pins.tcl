# Pin sides, from the macro groups already placed

set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
set halo 40.0

proc sram_bounds {name} {
    global dbu
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    error "pins: no SRAM under $name"
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# West edge, between the record and delay groups
set west_low [expr {[lindex [sram_bounds u_fftd128] 3] + $halo}]
set west_high [expr {[lindex [sram_bounds u_rec1] 1] - $halo}]
set west [port_names {sample_valid sample_i[*] sample_q[*] replica_valid replica_i[*] replica_q[*] replica_ready}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $west_low $west_high]

# East edge, between the replica and zoom groups
set east_low [expr {[lindex [sram_bounds u_zoom0] 3] + $halo}]
set east_high [expr {[lindex [sram_bounds u_replica] 1] - $halo}]
set east [port_names {cand_data[*] cand_valid cand_ready}]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $east_low $east_high]

# South edge, between the columns
set south_low [expr {[lindex [sram_bounds u_fftd64] 2] + $halo}]
set south_high [expr {[lindex [sram_bounds u_zoom1] 0] - $halo}]
set south [port_names {apb_* bist_* scan_* test_mode clk rst_n pclk presetn}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_low $south_high]

puts [format "pins: west %d on %.1f-%.1f, east %d on %.1f-%.1f, south %d on %.1f-%.1f um" \
    [llength $west] $west_low $west_high [llength $east] $east_low $east_high \
    [llength $south] $south_low $south_high]
