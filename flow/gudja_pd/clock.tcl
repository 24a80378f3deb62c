# The platform's clock wire estimate (51 ohm/um) is the worst layer's. The tree is built on
# M5 and above, so its wires are estimated at M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder balances the root region's registers alone. The tiles' clock pins and the
# registers beside the tiles (spine stages B and C) leave the port net before it runs, and
# clock_trunk.tcl drives them, and the root region's tree, from the leaves of a balanced
# trunk after it. With them on one tree, every register of the root region waited for the
# branch to stage C (600 ps at SS).
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set reach [expr {[[odb::dbIntProperty_find $block root_height] getValue] + [ord::microns_to_dbu 60]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "binning_tile"} {
    [$inst findITerm core_clk] disconnect
  }
}

# far registers in groups that lie within 40 um of each other along the strip
set far {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} continue
  lassign [$inst getLocation] x y
  if {$y > $reach} {
    lappend far [list $iterm $y]
  }
}
set group -1
set last -1e9
foreach entry [lsort -integer -index 1 $far] {
  lassign $entry iterm y
  if {$y - $last > [ord::microns_to_dbu 40]} {
    incr group
    set net [odb::dbNet_create $block core_clk_group_$group]
    $net setSigType CLOCK
  }
  set last $y
  $iterm disconnect
  $iterm connect $net
}
puts "clock: [llength $far] registers beside the tiles in [expr {$group + 1}] groups"

# local gates in the root region's storage, as in the tile
if {$::env(TOP_CLOCK_PLAN) eq "local"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  clone_clock_gates ICG* $::env(TOP_GATE_GROUP) $::env(TOP_GATE_MASTER) $::env(TOP_GATE_SPAN)
}
