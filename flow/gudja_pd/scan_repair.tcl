set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_L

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
