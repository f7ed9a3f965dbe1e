# After global placement

# The west channel density limits served global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(E5_FLOW_DIR)/scan_stitch.tcl
source $::env(E5_FLOW_DIR)/sram_pins.tcl

# Spare clusters come after the chains, so that no spare flop joins one, and after the SRAM
# pin buffers, so that the cover counts them.
source $::env(E5_FLOW_DIR)/spares.tcl

# Buffers kept by timing-driven placement, the scan port buffers and the spares join the
# supplies here. global_connect passes over dont_touch cells (ODB-0383), so the metal revision
# ties and the spares are joined with the flag cleared, and get it back afterwards.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "supplies: $unpowered supply pins without a net"
}

