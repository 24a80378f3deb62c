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
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners { lappend arrivals $time }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "register clock arrivals: %.1f to %.1f ps, skew %.1f ps, mean %.1f ps over %d registers" \
    [sta::time_sta_ui [lindex $arrivals 0]] [sta::time_sta_ui [lindex $arrivals end]] \
    [sta::time_sta_ui [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] \
    [mean_clock_arrival core_clk] [dict size $pins]]
}
