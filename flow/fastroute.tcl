# Routing layers

# Signals route on Metal2 to Metal5 (detailed routing keeps to
# MAX_ROUTING_LAYER). The global router gets TopMetal1 as well, with all of
# its capacity removed: with Metal5 as its top layer, it gives Metal5 no
# capacity over a macro that blocks Metal4 below it, and the turned macros
# can then be crossed nowhere.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Reserve capacity evenly while placing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
