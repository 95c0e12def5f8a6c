# Signals on Metal2 to Metal5, with Metal1 for pin access only. Metal2 carries most pin access, so it
# keeps the most spare capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.25
set_global_routing_layer_adjustment Metal5 0.25
