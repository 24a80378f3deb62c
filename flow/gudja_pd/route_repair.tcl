# Repair on global-route parasitics, after the constraints are read again so that port
# budgets count from the mean clock arrival as globally routed. The flow's own repair
# (SKIP_INCREMENTAL_REPAIR) would keep the reference register chosen on placement estimates.
source [file join [file dirname [info script]] hold_mend.tcl]
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] flow_budgets.tcl]
report_worst_slack -max
report_worst_slack -min

# slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# hold left by repair
estimate_parasitics -global_routing
if {[mend_hold_endpoints HB1xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 50]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_mend.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
