# Global routing capacity by layer, read by the global router only. A probe at an even
# derating loaded M3 to 72% and M2 to 46% with overflow in the root region, while M4, M6
# and M7 stayed near a third or less (runs/top_route_probe.rst). Less capacity on M2 and
# M3 moves demand up, as it did in the tile.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
