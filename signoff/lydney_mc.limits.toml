kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload power; static drop scales with current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs: one core clock period

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
period_ns = 10.0

[[timing.clock]]
name = "host_clk"
period_ns = 20.0

[[timing.clock]]
name = ["adc_sclk", "enc_sclk"]
period_ns = 40.0

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 40.0

# PORTS

[[timing.port]]
name = "*"
load_ff = 10000.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "host_ready"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["adc_sdo*", "enc_sdo*"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["pwm*", "adc_sclk", "adc_cnv", "enc_sclk", "enc_cs_n", "fault_n", "bist_done", "bist_fail"]
modes = ["func", "bist", "capture"]
output_ns = [0.0, -2.0]
against = "pin"

[[timing.port]]
name = ["host_data*", "host_valid", "adc_sdo*", "enc_sdo*"]
modes = ["capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "host_ready"
modes = ["capture"]
output_ns = [0.0, -2.0]
against = "pin"

# GOALS

[[goal]]
figure = "bench_max_setpoint_cycles"
max = 128

[[goal]]
figure = "bench_lanes"
min = 1
max = 3

[[goal]]
figure = "adc_pwm_margin_cycles"
value = "4 + 108 / bench_lanes - bench_max_adc_pwm_cycles"
min = 0

# Outline fixed at RTL freeze: a 3039.36 um square die around the 2313.6 by 2313.36 um core
# that was sized for 52% utilization by the frozen netlist and its six macros.
[[goal]]
figure = "die_area_um2"
max = 9240000
