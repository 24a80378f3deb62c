add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, M6 across the full width as the tile's supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 straps at a third of the pitch over the FIFO, which draws the most current. At half
# the pitch the VSS drop reached 0.534% there against the tile's share of 0.5%.
set block [ord::get_db_block]
set band_west [ord::dbu_to_microns [[odb::dbIntProperty_find $block fifo_west] getValue]]
set band_east [ord::dbu_to_microns [[odb::dbIntProperty_find $block fifo_east] getValue]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach shift $::env(FIFO_STRAP_OFFSETS) {
  set first [expr {0.3 + $shift + 5.4 * ceil(($band_west - $core_x - $shift - 0.3) / 5.4)}]
  set count [expr {int(($band_east - $core_x - $first) / 5.4) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $first -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
