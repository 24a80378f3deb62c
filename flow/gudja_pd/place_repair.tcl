# Scan controls are constant under the functional constraints, so placement left them
# without buffers: scan_en reaches every scan flop and test_mode runs the length of the strip.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair on placement parasitics, ahead of the clock tree, so that the placed
# database already shows the register paths as they will close. Hold waits for the tree.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
