# Routing capacity by layer

# Keep Metal2 and Metal3 free for pin access. These are set here and not
# for placement, because the placer would inflate cells against them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
