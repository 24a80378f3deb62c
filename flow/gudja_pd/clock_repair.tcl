# local gates: the gated and free registers of the root region are balanced at the tree
# builder's roots before the trunk's chains are solved against the tiles
if {$::env(TOP_CLOCK_PLAN) eq "local"} {
  source $::env(FLOW_LIBRARY)/clock_gates.tcl
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -placement
  balance_gated_registers core_clk core_clk $::env(TOP_CLOCK_DELAY_CELL)
}
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect

# The tree is built: read the constraints again so that port budgets count from the mean
# clock arrival of the registers, then repair setup against them at both corners.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] flow_budgets.tcl]
source [file join [file dirname [info script]] scan_repair.tcl]
estimate_parasitics -placement

# Hold waits for global routing. On placement estimates the trunk and the leaf chains put
# the root region's port registers 175 ps after the mean at FF, where routed they came 105 ps
# before it at SS, and hold repair here put 2,625 buffers on the port paths, ten in front
# of some fe_data registers, which then missed setup by 11.7 ps (runs/top_spine_grid.rst).
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
