set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_L
set delay_cell HB1xp67_ASAP7_75t_R

# scan_en tree
# scan_en is constant under the case analysis of both modes, which hides its slew from
# repair_design. It is released while the port buffers go in and the design is repaired, so
# that the new loads at the scan_out gates and the gates' long wires back to the ports are
# repaired to the limits.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# scan port buffers
# The chains' ends and the scan_out gates are connected after placement, where buffer_ports
# ran. Each scan_in and scan_out port whose net still meets logic gets a buffer of its own
# beside its pin. scan_en is left to repair_design, which passed over the net of a buffer
# inserted here and left 4.6 ns of slew at scan_out_gate_1.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)} $port]} continue
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set label [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$label -net_name ${label}_port
  puts "scan ports: buffer on $port at $x, $y um"
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front of the
# endpoint pin alone, which slows no other load of its net. An endpoint with less than
# setup_reserve of setup slack is left to the report.
proc mend_hold_endpoints {delay_cell margin setup_reserve} {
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
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_mend_$label -net_name hold_mend_$label
  }
  puts "hold mend: [llength $pins] endpoints with under $margin ps of hold slack"
  return [llength $pins]
}
