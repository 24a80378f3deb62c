source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect

# The tree is built: read the constraints again so that port budgets count from the mean
# clock arrival of the registers, then repair against them at both corners.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
