# After global placement
source $::env(E5_FLOW_DIR)/scan_stitch.tcl

# Buffers kept by timing-driven placement and the scan port buffers join the supplies here.
global_connect
