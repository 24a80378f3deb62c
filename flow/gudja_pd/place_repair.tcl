# Setup repair on placement parasitics, ahead of the clock tree, so that the placed
# database already shows the register paths as they will close. Hold waits for the tree.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
