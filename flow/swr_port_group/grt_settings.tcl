# Global routing settings, for every round

# Leave room on Metal2 and Metal3, where the cells' pins crowd the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Repair every failing endpoint
set ::env(TNS_END_PERCENT) 100
