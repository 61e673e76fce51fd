# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_generated_clock -name adc_sclk -source [get_ports clk] -divide_by 4 [get_ports adc_sclk]
create_generated_clock -name enc_sclk -source [get_ports clk] -divide_by 4 [get_ports enc_sclk]

# MODE
# Functional operation holds the test pins low. The variable lets the BIST mode reuse this file.
if {![info exists bist_enable]} { set bist_enable 0 }
# test_mode is a static pin that selects the functional clocks and synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en only acts in test_mode and is held low in function.
set_case_analysis 0 [get_ports scan_en]
# bist_en is a static pin, set before reset is released.
set_case_analysis $bist_enable [get_ports bist_en]
# bist_mode loads the synchronized bist_en only while the core reset is held and keeps it until
# the next rst_n, so it is constant in each mode and its wide fan-out is no one-cycle path.
set_case_analysis $bist_enable [get_pins {u_core.u_clock_reset.bist_mode*/Q}]
# The phase controller clears scan_en_int on every core edge while test_mode is low, so the
# scan enable of every register is constant here and its root-branch launch is not timed.
set_case_analysis 0 [get_pins {u_core.u_clock_reset.scan_en_int*/Q}]

source [file join [file dirname [info script]] lydney_mc_common.sdc]

# HOST LINK
set_input_delay -clock host_clk -max 9.0 [get_ports {host_data[*] host_valid}]
set_input_delay -clock host_clk -min 0.0 [get_ports {host_data[*] host_valid}]
set_output_delay -clock host_clk -max 10.0 [get_ports host_ready]
set_output_delay -clock host_clk -min 0.0 [get_ports host_ready]

# SCAN LINKS
# The phase controller holds scan_en_int low whenever test_mode is low, so no scan flop selects
# its scan input here. Their scan input checks are disabled on the scan flops themselves. A chain
# link between a host_clk and a core_clk register would otherwise count as a crossing, and which
# links cross follows the stitching order of each layout. Shift and capture time these links.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"]
if {[llength $scan_flops]} { set_disable_timing -from CLK -to SCD $scan_flops }

# The host byte FIFO is the only crossing. Its Gray pointers and held words are bounded to
# one core period from the launching register.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# The flush acknowledge and the read pointer go back to the host side with the same bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# The two domains are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# SERIAL PORTS
set_input_delay -clock adc_sclk -max 18.0 [get_ports {adc_sdo[*]}]
set_input_delay -clock adc_sclk -min 0.0 [get_ports {adc_sdo[*]}]
set_input_delay -clock enc_sclk -max 18.0 [get_ports {enc_sdo[*]}]
set_input_delay -clock enc_sclk -min 0.0 [get_ports {enc_sdo[*]}]
# The receivers sample serial data on the core edge three cycles after the edge that raised
# the serial clock, so setup is checked at 30 ns and hold at the raising edge. The assertions
# adc_sample_three_after_rise and enc_sample_three_after_rise in lmc_capture hold the sample enable to
# exactly that edge.
set_multicycle_path -setup 3 -from [get_clocks {adc_sclk enc_sclk}] -to [get_clocks core_clk]
# Hold goes back to the edge that raised the serial clock, to pair with the setup above.
set_multicycle_path -hold 2 -from [get_clocks {adc_sclk enc_sclk}] -to [get_clocks core_clk]

# CORE OUTPUTS
set core_outputs [get_ports {pwm[*] adc_sclk adc_cnv enc_sclk enc_cs_n fault_n bist_done bist_fail}]
set_output_delay -clock core_clk -max -2.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# RESETS
# Both resets assert asynchronously and are released through synchronizers, so they are
# bounded to one core period and have no hold check.
# The bound ends at the registers, so antenna diodes that routing puts on the reset nets join
# no exception.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] -to [all_registers]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n host_rst_n}] -to [all_registers]
