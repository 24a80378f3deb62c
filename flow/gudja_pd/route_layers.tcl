# Global routing capacity by layer, read by the global router only. The spine's record,
# configuration and return signals, about 600 at stage B, run north and south in the spine
# column and the M7 band beside it, since the tiles block M1 to M6. At the platform's
# quarter on every layer that column overflowed by 35,726 (runs/top_root_region.rst), so
# the vertical layers keep most of their tracks. M2 keeps half, as in the tile, for the
# root region's pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.05
