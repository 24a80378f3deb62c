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
set_io_pin_constraint -region right:* -pin_names $east

# clock pin level with the middle of the core, where the tree starts
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
place_pin -pin_name core_clk -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] $middle] -pin_size {0.144 0.024} -force_to_die_boundary
