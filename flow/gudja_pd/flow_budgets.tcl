# scan_in to the tiles, for the flow's repair only
# The functional mode bounds scan_in by one period with the clock latency ignored, and the
# tile's view gives its scan_in pins a setup time that subtracts the tile's clock insertion
# (about 225 ps at SS). The top alone then sees that much more room than flat timing, where
# the north tiles missed the bound by up to 73 ps. The top's part is held to 600 ps to the
# tile pins, which leaves the tile's own 140 ps inside the bound.
set_max_delay 600 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_pins -quiet {tile_*/scan_in[*]}]

# eng_credit hold, for the flow's repair only
# Flat timing counts the inputs' minimum delay from the early arrival of its reference
# register and captures eng_credit in the tiles' engine.credit_pulse at the late arrival.
# The trunk to a tile's clock pin then carries some 40 ps of early-late difference that no
# reconvergence credit removes, because the launch is an input delay; the top with the
# tiles' views counts the same input from its own registers. On release 1.0 the top's
# sign-off saw +10.0 ps where flat timing at FF saw -1.9 ps into tile_4. With the flow
# repairing against a minimum delay 20 ps earlier, the routed top of that build still met
# the worst path (into tile_3) by only 0.5 ps flat, so the routed difference is about 30 ps,
# not 12. The flow repairs these inputs against a minimum delay 35 ps earlier, which leaves
# some 15 ps flat; their setup at SS had 40.8 ps to spare on that layout. Sign-off keeps
# the budget of 0. With the local clock plan the difference was measured again on the routed
# top of attempt 3 of the power recovery (runs/power_recovery.rst): flat timing at FF read
# +40.1 ps where the top with the tile's views read +45.2 ps, about 5 ps apart, and the
# repair against 35 ps left tile_3's path one hold buffer longer than its hold needs, so that
# its flat setup missed by 0.6 ps. That plan repairs against TOP_ENG_CREDIT_HOLD_PS (20 ps).
set eng_credit_hold [expr {[info exists ::env(TOP_ENG_CREDIT_HOLD_PS)] ? $::env(TOP_ENG_CREDIT_HOLD_PS) : 35}]
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eng_credit_hold}] [get_ports {eng_credit[*]}]
