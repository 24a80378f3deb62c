create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan controls
# The implementation flow sets SCAN_CONTROLS_FREE and leaves both ports free, so that
# shift paths get hold repair at this period.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # functional mode: the top holds scan_en and test_mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine and configuration inputs, from a spine stage register in the spine column
set spine_inputs [get_ports {reset record_valid record_data[*] config_valid config_write config_addr[*] config_wdata[*] config_override}]
set_input_delay {*}$outside -max 330 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# credit and read data, to a return stage register in the spine column
set return_outputs [get_ports {credit_free credit_drop config_rvalid config_rdata[*]}]
set_output_delay {*}$outside -max 260 $return_outputs
set_output_delay {*}$outside -min -10 $return_outputs

# engine port, through the port column
set_input_delay {*}$outside -max 550 [get_ports eng_credit]
set_input_delay {*}$outside -min 0 [get_ports eng_credit]
set engine_outputs [get_ports {eng_valid eng_data[*] eng_ready}]
set_output_delay {*}$outside -max 550 $engine_outputs
set_output_delay {*}$outside -min -10 $engine_outputs

# test ports, on the spine side
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 330 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 260 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
