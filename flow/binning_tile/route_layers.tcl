# Global routing capacity by layer, read by the global router only (the placer keeps the
# platform's quarter on every layer).
#
# With a quarter on every layer, global routing loaded M3 to 68% and M2 to 57% while M4 and
# M5 stayed near 30%, and detailed routing left most of its markers as M3 spacing
# (runs/tile_route.rst). Less capacity on M2 and M3 moves demand up to M4 and M5, where the
# router has room; M6 carries the supply pins and the east and west signal pins.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20

# clock layers, from the flow's settings
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -signal M2-M6 -clock $::env(CLOCK_ROUTING_LAYERS)
}
