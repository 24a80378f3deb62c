source $::env(FLOW_LIBRARY)/power.tcl
source $::env(FLOW_LIBRARY)/checks.tcl

# M6 segments between the full-width straps over the FIFO
set block [ord::get_db_block]
set band_west [ord::dbu_to_microns [[odb::dbIntProperty_find $block fifo_west] getValue]]
set band_east [ord::dbu_to_microns [[odb::dbIntProperty_find $block fifo_east] getValue]]
add_strap_segments {VDD VSS} M6 M5 $band_west $band_east 2.7

check_supplies {VDD VSS}
