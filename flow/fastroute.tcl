# Placement and global route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# Metal revision ties
# The floorplan sources this file just ahead of tie fanout repair, which would replace each
# tie cell by new ones at its loads. The revision bits keep their own cells for metal fixes.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_regs.u_metal_revision_*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 4} {
    error "metal revision: $revision_ties tie cells, expected 4"
}
