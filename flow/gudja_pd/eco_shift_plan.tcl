# Hold and removal in shift, planned in a session of its own, since a second SDC read into the
# repair session would keep the functional mode's exceptions (the resets' hold checks are
# removed there). Delay cells go in here until shift meets hold, and the count at each pin
# is written for the repair session, which puts the same cells in front of the same pins.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
sta::set_recovery_removal_checks_enabled 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Endpoints are read by pin, because find_timing_paths crashes on the path ends of removal
# checks (Path::vertex in getProperty).
set sequential [concat [all_registers] [get_cells -quiet -filter "ref_name == binning_tile" *]]
set endpoints [get_pins -quiet -of_objects $sequential -filter "direction == input"]
set counts {}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= 5} continue
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 50} {
      puts "shift plan: $name left, setup slack $setup"
      continue
    }
    lappend pins $name
  }
  if {![llength $pins]} break
  foreach name $pins {
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $name] \
      -buffer_name eco_shift_plan_${round}_$label -net_name eco_shift_plan_${round}_$label
    dict incr counts $name
  }
  puts "shift plan: round $round, [llength $pins] pins"
}
report_worst_slack -min -digits 1

set stream [open $::env(ECO_SHIFT_PLAN) w]
dict for {name count} $counts {
  puts $stream "$name $count"
}
close $stream
puts "shift plan: [dict size $counts] pins, [tcl::mathop::+ 0 {*}[dict values $counts]] delay cells"
