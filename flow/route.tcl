# Global route capacity by layer
# Metal2 carries the cell pin escapes and slows detailed routing when crowded, so it keeps the most reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
