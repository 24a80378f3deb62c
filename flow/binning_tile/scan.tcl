source $::env(FLOW_LIBRARY)/checks.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

check_constraints $::env(TILE_SDC)

# mux-D scan flops before the core is sized, so that utilization counts them
replace_with_scan_flops DFFHQN* SDFHx1_ASAP7_75t_L scan_en
