source [file dirname $::env(DESIGN_CONFIG)]/setup.tcl

report_units
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

# clock tree
if {$clock_tree_built} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] worst_slew worst_pin
  puts "clock pin slew: worst [format %.1f $worst_slew] ps at $worst_pin"
  puts "insertion delay: mean [format %.1f [mean_clock_arrival core_clk]] ps at the registers"
}
