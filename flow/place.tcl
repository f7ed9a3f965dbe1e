# After global placement

# The west channel density limits served global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(E5_FLOW_DIR)/scan_stitch.tcl

# Spare clusters come after the chains, so that no spare flop joins one.
source $::env(E5_FLOW_DIR)/spares.tcl

# Buffers kept by timing-driven placement and the scan port buffers join the supplies here.
global_connect

source $::env(E5_FLOW_DIR)/sram_pins.tcl
