source $::env(FLOW_LIBRARY)/checks.tcl

# every supply pin on the grid, and the tiles placed legally
check_supplies {VDD VSS}
check_macros
