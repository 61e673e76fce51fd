# CLOCKS
# Every group gate opens for the one capture edge, so core_clk alone times the capture cycle.
create_clock -name core_clk -period 10.0 [get_ports clk]

# MODE
# test_mode is a static pin that puts the host domain on the core tree and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held low for the capture cycle.
set_case_analysis 0 [get_ports scan_en]
# bist_en is a static pin and stays low during scan.
set_case_analysis 0 [get_ports bist_en]
# bist_mode changes only while the core reset is held, and every test pattern loads it with 0.
set_case_analysis 0 [get_pins {u_core.u_clock_reset.bist_mode*/Q}]

source [file join [file dirname [info script]] lydney_mc_common.sdc]

# INPUTS
set capture_inputs [get_ports {host_data[*] host_valid adc_sdo[*] enc_sdo[*]}]
set_input_delay -clock core_clk -max 4.5 $capture_inputs
set_input_delay -clock core_clk -min 0.0 $capture_inputs

# OUTPUTS
set capture_outputs [get_ports {pwm[*] adc_sclk adc_cnv enc_sclk enc_cs_n fault_n bist_done bist_fail host_ready}]
set_output_delay -clock core_clk -max -2.0 $capture_outputs
set_output_delay -clock core_clk -min 0.0 $capture_outputs

# RESETS
# rst_n drives the reset nets directly in test mode and host_rst_n resets the host link,
# both asynchronously, so each is bounded to one core period.
# The bound ends at the registers, so antenna diodes that routing puts on the reset nets join
# no exception.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] -to [all_registers]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n host_rst_n}] -to [all_registers]
