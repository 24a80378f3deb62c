# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front of the
# endpoint pin alone, which slows no other load of its net. An endpoint with less than
# setup_reserve of setup slack is left to the report.
proc mend_hold_endpoints {delay_cell margin setup_reserve {prefix hold_mend}} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slack_max] < $setup_reserve} {
      puts "hold mend: [get_full_name $pin] left, setup slack [get_property $pin slack_max]"
      continue
    }
    lappend pins $pin
  }

  # the paths are stale once the netlist changes, so the pins are collected first
  foreach pin $pins {
    set label [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${prefix}_$label -net_name ${prefix}_$label
  }
  puts "hold mend: [llength $pins] endpoints with under $margin ps of hold slack"
  return [llength $pins]
}
