source /opt/signoff/sdc.tcl

# clocks
# Both clocks come from the tester in shift and are timed as one synchronous pair,
# because the top's chains run from hclk registers through a lockup latch into
# core_clk registers.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
set_case_analysis 1 [get_ports scan_en] ;# every scan mux selects its scan input
set_case_analysis 1 [get_ports test_mode] ;# reset synchronizers are bypassed

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# core_clk ports
# test_mode bypasses the reset synchronizers, so core_rst_n is an ordinary input here
# with setup and hold checks only, because no core_clk register has an asynchronous clear
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n scan_in[*] fe_valid fe_data[*] d2d_rx_valid d2d_rx_data[*] d2d_rx_ready d2d_tx_credit eng_credit[*]}]
set core_outputs [get_ports {scan_out[*] fe_ready d2d_rx_credit d2d_tx_valid d2d_tx_data[*] d2d_tx_ready eng_valid[*] eng_data[*] eng_ready[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk ports
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$ahb_outside -max 4000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 4000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# hclk to core_clk
# Every scan flop takes its scan input in this mode, so the functional D pins of the
# crossing's core_clk registers capture nothing, and their hold checks from hclk are
# removed. The chains' own path from the lockup latch ends at SI pins and keeps its checks.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {crossing.request_synchronizer.first_stage*/D crossing.access_*/D}]
