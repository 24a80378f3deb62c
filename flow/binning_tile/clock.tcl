# The platform's clock wire estimate (51 ohm/um) is the worst layer's. The tree is built on
# M5 and above, so its wires are estimated at M5's resistance.
set_wire_rc -clock -layer M5

# local gates
if {$::env(TILE_CLOCK_PLAN) eq "local"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  clone_clock_gates ICG* $::env(TILE_GATE_GROUP) $::env(TILE_GATE_MASTER) $::env(TILE_GATE_SPAN)
}
