# Before detailed routing

# Let the detailed router reach TopMetal1 and TopMetal2, where the H-tree's guides lie and where the global router's
# antenna repair lifts a few signal segments next to their gates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2 -clock $::env(MIN_ROUTING_LAYER)-TopMetal2
