source $::env(FLOW_LIBRARY)/scan.tcl

# scan flops, stitched after global placement
replace_with_scan_flops DFFHQNx*_ASAP7_75t_* SDFHx1_ASAP7_75t_L scan_en
