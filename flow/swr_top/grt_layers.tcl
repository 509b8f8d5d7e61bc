# Layers and layer adjustments of every global route of the top

# Every session that routes globally uses the same layers and shares, so that an incremental route counts the
# usage of the routes it finds in the database on the same grid that made them. grt_repair.tcl, started without
# them, stopped with GRT-0228 (a horizontal edge usage of 65535, an underflow) once the global route had held back
# 65% of Metal2.

# Open TopMetal1 and TopMetal2 to the clock nets that drive no register, the H-tree and the upper levels of the local
# trees. Restricted to TopMetal alone, the local trees found no way to their pins and overflowed by 300 tracks a tile,
# and kept on Metal2 to Metal5 with the signals, they left the spine's middle overflowing after every pass. The H's
# own routes are drawn on the top metals after global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-TopMetal2

# Leave room on Metal2, where the cells' pins crowd the detailed router: the partition, routed with 65% of Metal2
# held back, ends with no violation, and the top's router left half of its violations on Metal2 with 50% held back
# (run swr_top_route_22). The request, character and grant buses run the spine's full length on Metal3 and Metal5.
# With 5% and none held back there, the global routes filled 82% of their tracks at the spine's busiest cut and the
# detailed router left Metal3 and Metal5 shorts all along it (run swr_top_route_21). The taller spine leaves room to
# hold back a share. Metal4 carries most of the vertical routes between the planes and the partitions' pins on either
# side of the spine. With 20% of it held back as well, the global router took 248 nets more than 100 um beyond their
# pins' bounding box to find vertical tracks beside the planes, and with 5%, 88, most of them nets that must go
# round a partition (runs/swr_top_trial_detours.rst).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
