# scan_in to the tiles, for the flow's repair only
# The functional mode bounds scan_in by one period with the clock latency ignored, and the
# tile's view gives its scan_in pins a setup time that subtracts the tile's clock insertion
# (about 225 ps at SS). The top alone then sees that much more room than flat timing, where
# the north tiles missed the bound by up to 73 ps. The top's part is held to 600 ps to the
# tile pins, which leaves the tile's own 140 ps inside the bound.
set_max_delay 600 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_pins -quiet {tile_*/scan_in[*]}]
