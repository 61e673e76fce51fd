# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports clk]
# The phase controller stays on the root branch, and group g pulses on core cycles 4n + g,
# so each group gate gives one 5 ns pulse every 40 ns, 10 ns after the previous group's.
foreach group {0 1 2 3} {
  create_generated_clock -name shift_clk$group -source [get_ports clk] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [get_pins "u_core.u_clock_reset.g_group\[$group\].u_group_gate.u_cell/GCLK"]
}

# MODE
# test_mode is a static pin that selects the group clocks for the host domain and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# bist_en is a static pin and stays low during scan.
set_case_analysis 0 [get_ports bist_en]
# bist_mode changes with the scan data during shift, while every scan flop takes its scan input
# and no SRAM access counts. Its paths into the functional data pins of scan flops, the SRAM
# inputs and the outputs are false in this mode, and its own scan link (SCD) stays timed. The scan
# run of make check-netlist shows that SCE is high at every scan flop on every shift edge.
set bist_mode_ends [concat \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "name == D"] \
  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name !~ *CLK && name !~ *DLY && name !~ *BIST_EN"] \
  [all_outputs]]
set_false_path -from [get_cells {u_core.u_clock_reset.bist_mode*}] -to $bist_mode_ends

source [file join [file dirname [info script]] lydney_mc_common.sdc]

# SCAN PINS BY GROUP
# Every pin is timed against the group clock of the registers behind it.
set group_inputs(0) {host_data[0] host_data[1] adc_sdo[*] enc_sdo[*]}
set group_inputs(1) {host_data[2] host_data[3]}
set group_inputs(2) {host_data[4] host_data[5]}
set group_inputs(3) {host_data[6] host_data[7] host_valid}
set group_outputs(0) {pwm[0] pwm[1] adc_sclk adc_cnv enc_sclk enc_cs_n}
set group_outputs(1) {pwm[2] pwm[3] fault_n pwm[8] pwm[9] pwm[10] pwm[11] pwm[12] pwm[13] pwm[14] pwm[15] pwm[16] pwm[17]}
set group_outputs(2) {pwm[4] pwm[5] bist_done bist_fail}
set group_outputs(3) {pwm[6] pwm[7] host_ready}
foreach group {0 1 2 3} {
  set_input_delay -clock shift_clk$group -max 20.0 [get_ports $group_inputs($group)]
  set_input_delay -clock shift_clk$group -min 0.0 [get_ports $group_inputs($group)]
  set_output_delay -clock shift_clk$group -max 20.0 [get_ports $group_outputs($group)]
  set_output_delay -clock shift_clk$group -min 0.0 [get_ports $group_outputs($group)]
}

# The host and serial data inputs reach functional data pins of scan flops, the host receiver
# among them, and host_data also carries the scan-in of each chain. Those paths into the D pins
# are false during shift, because every scan flop then takes SCD, as the same scan run shows. A
# hold repair of them would put the whole tree latency as delay on the serial data inputs, which
# func times against adc_sclk and enc_sclk.
set data_inputs [get_ports {host_data[*] host_valid adc_sdo[*] enc_sdo[*]}]
set_false_path -from $data_inputs -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "name == D"]

# SCAN ENABLE
set_input_delay -clock core_clk -max 20.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
# The phase controller loads scan_request from the pin only when round_phase is 3, once in
# every four core cycles, so the pin has the whole 40 ns round. The assertion
# scan_request_once_per_round in lmc_clock_reset proves the four-cycle path.
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_pins {u_core.u_clock_reset.scan_request*/D}]
# Hold stays at the launching edge, to pair with the setup above.
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_pins {u_core.u_clock_reset.scan_request*/D}]

# ASYNCHRONOUS PINS
# rst_n drives the reset nets directly in test mode and host_rst_n resets the host link,
# both asynchronously, so each is bounded to one core period.
# The bound ends at the registers, so antenna diodes that routing puts on the reset nets join
# no exception.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] -to [all_registers]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n host_rst_n}] -to [all_registers]
