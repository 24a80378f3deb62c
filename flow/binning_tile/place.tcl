source $::env(FLOW_LIBRARY)/checks.tcl

check_macros

# storage by entry: the FIFO's registers are dealt out again and held, and the rest of the
# cells are placed once more around them
if {$::env(TILE_STORAGE_ORDER) eq "entry"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  source $::env(FLOW_LIBRARY)/storage_order.tcl
  set storage {^fifo\.(bank\[[0-9]+\]\.entry\[[0-9]+\])\.word\[([0-9]+)\]}
  order_storage_by_entry $storage $::env(TILE_GATE_GROUP)

  # Held registers that overlap leave the placer an overflow it cannot remove, and it
  # diverged (GPL-0305), so they are made legal before the rest is placed again.
  release_storage $storage
  detailed_placement
  hold_storage $storage

  # the chains were stitched on the first placement, so they follow the registers' new places
  source $::env(FLOW_LIBRARY)/scan.tcl
  restitch_by_clock_net scan_in scan_out 2 SDFHx1_ASAP7_75t_L 2.0 x flop
  estimate_parasitics -placement
  uplevel #0 {do_placement $global_placement_args}
  release_storage $storage
  estimate_parasitics -placement
}
