# Register clock pins over a slew goal at TT take the SLVT flavour of the buffer that drives
# their net. The flavours share one layout and one footprint, so the routed wires stay as
# they are, and the database goes back to the report and GDS steps of its variant. A run
# that swaps nothing writes nothing, so the stage can run again on its own result.
source [file dirname $::env(DESIGN_CONFIG)]/setup.tcl

set goal $::env(CLOCK_SLEW_GOAL_PS)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $goal} continue
  set net [get_nets -of_objects $pin]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $driver]} {
    error "clock slew mend: [get_full_name $pin] has no driving cell"
  }
  dict lappend drivers [get_full_name $driver] [list [get_full_name $pin] [format %.2f $slew]]
}

set swapped 0
dict for {name pins} $drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
  if {[string match *_ASAP7_75t_SL $master]} {
    # already the fastest flavour, from an earlier run of this stage
    if {[lindex $worst 1] > $limit} {
      error "clock slew mend: $name ($master) leaves [lindex $worst 0] at [lindex $worst 1] ps, over $limit ps"
    }
    puts "clock slew mend: $name is $master already, worst pin [lindex $worst 0] at [lindex $worst 1] ps"
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> cell]} {
    error "clock slew mend: $name ($master) has no SLVT flavour"
  }
  set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    error "clock slew mend: no ${cell}_ASAP7_75t_SL for $name"
  }
  $inst swapMaster $faster
  incr swapped
  puts "clock slew mend: $name $master -> ${cell}_ASAP7_75t_SL, [llength $pins] pins, worst [lindex $worst 0] at [lindex $worst 1] ps"
}
puts "clock slew mend: $swapped drivers swapped, goal $goal ps at TT"
if {$swapped} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close [open $::env(RESULTS_DIR)/clock_slew_mend.swapped w]
}
