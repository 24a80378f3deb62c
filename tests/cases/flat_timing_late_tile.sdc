# tile_3's clock pin is reached 150 ps late, as if the top had not driven it ahead of the others
set late_pin [get_pins tile_3/core_clk]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to [get_pins -of_objects [get_nets tile_3/core_clk]] 150
