source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect

# The tree is built: read the constraints again so that port budgets count from the mean
# clock arrival of the registers, then repair against them at both corners.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] scan_repair.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# hold left by repair
estimate_parasitics -placement
if {[mend_hold_endpoints $delay_cell $::env(HOLD_SLACK_MARGIN) 50]} {
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
