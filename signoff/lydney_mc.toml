include = ["signoff/lydney_mc.limits.toml", "signoff/lydney_mc_power_$workload.toml"]
name = "lydney_mc-$workload"
design = "design.json"
patience = 4

# Workload (a) is the full-buffer motion run, (b) scan shift of the heaviest-ranked pattern.
[vars]
workload = "a"

[files]
synth = "build/synth/lydney_mc.v"
odb = "build/final/lydney_mc.odb"
gds = "build/final/lydney_mc.gds"

# CORNERS
# The pads have their own Liberty views at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lydney_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lydney_mc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lydney_mc_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lydney_mc_bist.sdc"]


# BOARD LOAD
# The output pads drive the board's 10 pF, above their Liberty limits of 2.1 to 6.5 pF and
# 1.2 ns, though inside the range of their delay tables.
[[timing.macro_pin]]
name = [
  "pad_fault_n/pad", "pad_bist_done/pad", "pad_bist_fail/pad", "pad_adc_sclk/pad", "pad_adc_cnv/pad", "pad_enc_sclk/pad",
  "pad_enc_cs_n/pad", "pad_pwm_0/pad", "pad_pwm_1/pad", "pad_pwm_2/pad", "pad_pwm_3/pad", "pad_pwm_4/pad",
  "pad_pwm_5/pad", "pad_pwm_6/pad", "pad_pwm_7/pad", "pad_pwm_8/pad", "pad_pwm_9/pad", "pad_pwm_10/pad",
  "pad_pwm_11/pad", "pad_pwm_12/pad", "pad_pwm_13/pad", "pad_pwm_14/pad", "pad_pwm_15/pad", "pad_pwm_16/pad",
  "pad_pwm_17/pad", "pad_host_ready/pad",
]
reason = "sg13g2_IOPadOut16mA pad pin: the specification's 10 pF board load lies above the cell's max_capacitance and max_transition but inside its delay tables"

# SCAN
# The flow swaps every register for its scan twin and stitches the chains, with the scan
# enable driven by the phase controller's scan_en_int, which is low whenever test_mode is low,
# so the scan twins' enables are held low for the functional comparison.
[[inserted]]
hold = { test_mode = 0, scan_en = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0 }
stage = "layout"
reason = "scan muxes and chains are added by the flow after synthesis; the chains end on the pwm output registers, so no port is added or rewired"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.write_gray", "u_core.u_host_link.read_gray", "u_core.u_host_link.read_binary[4]", "u_core.u_host_link.flush_request", "u_core.u_host_link.flush_ack"]
modes = ["func", "bist"]
reason = "host FIFO Gray pointers and the four-phase flush handshake, each into a two-stage synchronizer; read_binary[4] is the pointer's top bit, which synthesis shares with its Gray twin"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.g_entry[*].entry"]
to = ["u_core.u_host_link.byte_data"]
modes = ["func", "bist"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_reset.stage1", "u_core.u_clock_reset.u_core_reset.stage2", "u_core.u_clock_reset.u_host_reset.stage1", "u_core.u_clock_reset.u_host_reset.stage2", "u_core.u_clock_reset.u_bist_sync.stage1", "u_core.u_clock_reset.u_bist_sync.stage2"]
modes = ["func", "bist"]
reason = "chip reset, released through the core, host and bist_en synchronizers"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_core.u_host_link.u_link_reset.stage1", "u_core.u_host_link.u_link_reset.stage2"]
modes = ["func", "bist"]
reason = "host link reset, released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.phase_state", "u_core.u_clock_reset.gate_open", "u_core.u_clock_reset.round_phase", "u_core.u_clock_reset.scan_request", "u_core.u_clock_reset.scan_en_int", "u_core.u_clock_reset.reset_hold", "u_core.u_clock_reset.bist_mode"]
modes = ["func", "bist"]
reason = "root-branch and reset-hold registers reset by rst_n directly; with test_mode low the phase controller reloads its reset values on every edge, and reset_hold and bist_mode load synchronizer outputs that are still at their reset values in the first cycles after release, so release cannot change their state"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n drives every reset net directly, bypassing the synchronizers, and the tester holds it steady through shift and capture; test_mode masks host_rst_n, which reaches no register in these modes"

[[crossing]]
scheme = "other"
from = ["host_valid", "adc_sdo", "enc_sdo"]
to = ["u_core.u_host_link.accept_q", "u_core.u_capture.adc_shift", "u_core.u_capture.enc_shift"]
modes = ["shift"]
reason = "in shift every scan flop takes its scan input, so these inputs reach the functional D pins of scan flops without effect; the shift constraints leave those paths untimed"

[[crossing]]
scheme = "other"
from = ["host_data"]
modes = ["shift"]
reason = "scan-in pins of chains 0 to 5: they are timed against their own group clocks and cut from group 3's host receiver, whose data input the scan enable deselects during shift"
