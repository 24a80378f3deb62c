set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# engine port east, everything else west beside the spine column
set east {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match eng_* [$bterm getName]]} {
    lappend east [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $west

# The engine pins go on M4 only, spread evenly over the east edge, about 16 tracks apart.
# At the minimum pitch on M4 and M6 the top's M6 straps in the port column, which end at
# this edge, left 126 routing markers beside them.
set east [lsort -dictionary $east]
set track 0.048
set first [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set span [expr {[ord::dbu_to_microns [$core yMax]] - 1.0 - $first}]
set step [expr {floor($span / ([llength $east] - 1) / $track) * $track}]
set die_east [ord::dbu_to_microns [$die xMax]]
set y [expr {0.012 + $track * ceil(($first - 0.012) / $track)}]
foreach pin $east {
  place_pin -pin_name $pin -layer M4 -location [list $die_east $y] -pin_size {0.144 0.024} -force_to_die_boundary
  set y [expr {$y + $step}]
}

# clock pin level with the middle of the core, where the tree starts
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
place_pin -pin_name core_clk -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] $middle] -pin_size {0.144 0.024} -force_to_die_boundary
