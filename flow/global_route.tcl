# Routing capacity by layer

# Give the global router TopMetal1 with none of its capacity. With Metal5 as
# its top layer it gives Metal5 no capacity over a macro that blocks Metal4
# below it, and the turned macros can then be crossed nowhere. Detailed
# routing keeps signals on Metal2 to Metal5 (flow/detail_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Keep part of Metal2 and Metal3 free for pin access. The macro channels carry
# about 680 macro pins on each 784 um pair of edges, so the reserve is kept
# small there; higher reserves (0.65, 0.5, 0.15) overflowed in every channel.
# These are set here and not for placement, because the placer would inflate
# cells against them.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# The repair after global routing aims at +0.15 ns of setup, the margin that
# the plan asks at this stage, now that the estimates follow sign-off's
# extraction (flow/layer_rc.tcl). The tree stage repairs to zero.
set ::env(SETUP_SLACK_MARGIN) 0.15
