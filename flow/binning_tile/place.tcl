source $::env(FLOW_LIBRARY)/checks.tcl

check_macros
