source $::env(FLOW_LIBRARY)/scan.tcl

# local gates: the registers behind them and the free ones are balanced at their roots, and
# the whole tree is delayed to the mean arrival that the top was built against
if {$::env(TILE_CLOCK_PLAN) eq "local"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  estimate_parasitics -placement
  balance_gated_registers core_clk core_clk $::env(TILE_CLOCK_DELAY_CELL)
  delay_clock_root core_clk core_clk $::env(TILE_CLOCK_DELAY_CELL) $::env(TILE_CLOCK_TARGET_PS) \
    $::env(TILE_CLOCK_TRIM_MASTERS)
}

# Each chain is ordered again by the leaves of the tree, so that a shift path inside a leaf
# sees no skew. On the first trial this cut the scan inputs that miss hold at FF from 2,588 to 206.
restitch_by_clock_net scan_in scan_out 2 SDFHx1_ASAP7_75t_L 6.0 $::env(TILE_SCAN_LEAF_ORDER)

# The tree is built: read the constraints again so that port budgets count from the mean
# clock arrival of the registers, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# The placement's repair left the scan_en tree at 0.340 ns after routing, at up to 29 SE pins
# against 0.32, so slew and load are repaired again here with a margin.
repair_design -slew_margin 25 -cap_margin 25
repair_timing_helper
detailed_placement
