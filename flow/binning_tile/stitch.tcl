source $::env(FLOW_LIBRARY)/scan.tcl

# A chain must not end on the first stage of a synchronizer, and the tile has none.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match -nocase *synchronizer* [$inst getName]]} {
    error "scan: [$inst getName] is part of a synchronizer, so the chain ends need a check"
  }
}

# two chains on the west edge, stitched on the first placement
stitch_scan_chains SDFHx1_ASAP7_75t_L scan_in scan_out 2 2.0 BUFx2_ASAP7_75t_L
