source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en] ;# scan muxes select their functional input
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers are not bypassed

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# front end
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 425 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fe_valid fe_data[*]}]
set_output_delay {*}$core_outside -max 425 [get_ports fe_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fe_ready]

# die-to-die flit layer
set d2d_inputs [get_ports {d2d_rx_valid d2d_rx_data[*] d2d_rx_ready d2d_tx_credit}]
set d2d_outputs [get_ports {d2d_rx_credit d2d_tx_valid d2d_tx_data[*] d2d_tx_ready}]
set_input_delay {*}$core_outside -max 380 $d2d_inputs
set_input_delay {*}$core_outside -min 0 $d2d_inputs
set_output_delay {*}$core_outside -max 380 $d2d_outputs
set_output_delay {*}$core_outside -min 0 $d2d_outputs

# raster engines
set engine_outputs [get_ports {eng_valid[*] eng_data[*] eng_ready[*]}]
set_input_delay {*}$core_outside -max 470 [get_ports {eng_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {eng_credit[*]}]
set_output_delay {*}$core_outside -max 470 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# ahb slave
# hresetn has the inputs' budget too. It is asserted at any time and released synchronously
# to hclk, and it reaches only asynchronous clears: of the hclk reset synchronizer, of the
# slave's data-phase registers and of its request. Its release is timed at each clear by a
# recovery check at the edge after the release, which may carry a transfer, and by a
# removal check at the edge that launches it, where the bus is idle. Paths of its assertion
# end at the clears.
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$ahb_outside -max 900 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan
# Scan ports carry no budget in this mode. Each scan_out is an AND with scan_en, so it
# is constant. scan_in is static and no register samples it while scan_en is low, so it
# is bounded like an asynchronous input and its hold check is removed.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay 943 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# clock crossings
# hclk and core_clk are asynchronous, and every path between them ends in a
# synchronizer or in a register that is read only after a synchronized handshake.
# Each path is bounded by one core_clk period instead, and its hold check is removed.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous reset
# core_rst_n is sampled on the D inputs of two-flop synchronizers, four on core_clk
# and one on hclk, at assertion and at release. The pin is not timed against a clock at
# the block's edge, so its paths are bounded by one core_clk period and carry no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
