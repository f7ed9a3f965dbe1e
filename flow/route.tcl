# Global route capacity by layer
# Metal2 carries the cell pin escapes and slows detailed routing when crowded, so it keeps the most reserve.
# Metal3 keeps 0.3, not 0.5, because every net between the delay channel and the logic north
# of u_fftd128 leaves by the channel's east mouth, whose gcells overflowed by one or two
# horizontal tracks at 0.5 and by one at 0.4.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
