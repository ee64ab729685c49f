# GLOBAL ROUTING CAPACITY
# The router ends its rounds once every gcell edge over the adjusted capacity
# still has free tracks, so any reserve lets it stop with edges over, which
# the route gate refuses. Such edges turned up on M2, M3 and M6, one to three
# at a time and at another place with each small change. No layer keeps a
# reserve, so the router has to clear every edge itself. Detailed routing
# then fits its wires into the real tracks, and sign-off's routing check
# holds it to that.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
