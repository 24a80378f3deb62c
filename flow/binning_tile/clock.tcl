# The platform's clock wire estimate (51 ohm/um) is the worst layer's. The tree is built on
# M5 and above, so its wires are estimated at M5's resistance.
set_wire_rc -clock -layer M5

# local gates
if {$::env(TILE_CLOCK_PLAN) eq "local"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  set nested [expr {[info exists ::env(TILE_GATE_NESTED)] && $::env(TILE_GATE_NESTED)}]
  set nets [clone_clock_gates ICG* $::env(TILE_GATE_GROUP) $::env(TILE_GATE_MASTER) $::env(TILE_GATE_SPAN) $nested]
  # nested: the tree builder also builds the tree from each entry's gate to its copies
  if {[llength $nets]} {
    set ::env(CTS_ARGS) [regsub -- {-clk_nets (\S+)} $::env(CTS_ARGS) "-clk_nets {\\1 $nets}"]
    puts "clock gates: tree builder nets [llength $nets] gated and the root"
  }
}
