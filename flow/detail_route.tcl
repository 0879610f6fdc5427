# Routing layers for detailed routing

# Put the signal layers back to Metal2 to Metal5 after the global router's
# extra TopMetal1 (see flow/global_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
