# write_timing_model counts a port's driving cell into every arc, so the model is written
# from the constraints with set_driving_cell left out.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source [file dirname $::env(DESIGN_CONFIG)]/setup.tcl

write_timing_model -library_name binning_tile_$corner -cell_name binning_tile $::env(VIEW_DIR)/binning_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/binning_tile.lef
}

# mean clock arrival at the tile's registers, against which the top drives each tile's pin
set channel [open $::env(VIEW_DIR)/binning_tile_$corner.clock w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel
