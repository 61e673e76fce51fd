Register bank loads in the workload (a) window
==============================================

This record gives, for every register bank of the RTL, how often it loads a new value during
sign-off's power window of workload (a). The window is the testbench's own, from
``workload_from_ns`` (520,135 ns) to ``workload_to_ns`` (920,135 ns) of the run
``+test=workload +seed=1 +period_ns=10``, which is 40,000 core cycles of the full-buffer backward
pass with the interpolator and the lane running. A bank is the set of flops written by one
``always_ff`` block of one unit. Generate copies of a block (FIFO entries, configuration words,
synchronizers) form one bank, and with ``LANES`` at 1 no two lanes are merged.

Method
------

We read the RTL with Yosys as synthesis reads it (``read_slang``, flattened) and let ``opt_dff
-nosdff`` turn every hold multiplexer into a flop enable. Synchronous clears stay in front of D,
so the enable is the whole load condition of each bit. The design is then written back as Verilog
in which only the flop outputs, their clocks and their enables keep public names, and Verilator
runs it under the locked testbench with a trace of those nets from 20 ns before to 20 ns after the
window.

A bit loads on an edge of its own clock when its enable was true before that edge. A bit behind a
clock gate (configuration words, held setpoints, decoder body, FIFO entries) loads only on the
edges that the gate passes. The columns of the table are:

- Load, the fraction of the 40,000 core cycles in which at least one bit of the bank loads.
- Change, the fraction in which at least one bit changes value.
- Bit load and Bit toggle, the mean over the bank's bits of loads and of value changes per core
  cycle.
- Free bits, the bits with no enable on an ungated clock. They load on every edge, so a bank that
  holds one has a Load of 1.0000.
- Clock, ``core`` or ``host`` for the ungated clocks, and ``gated core`` or ``gated host`` for
  the output of a clock gate. Host-clock banks are also counted per core cycle, so one that loads
  on every 50 MHz edge shows 0.5000.
- RTL bits, the register widths of the elaborated RTL. Synth flops, the flip-flops of the flow's
  netlist ``build/synth/lydney_mc.v`` (``make synth``, whose input stamp matches the current
  ``rtl/`` and flow), matched to the banks by the register names that synthesis keeps.

The model is checked in three ways. Its workload run ends in BENCH PASS and prints the same five
figures as the RTL run (window, ``setpoint_cycles`` 108, ``adc_pwm_cycles`` 84, ``lanes`` 1).
Every flop bit that changes in the window must have been loaded on that edge, and none changed
without a load. A copy of the script that sampled the enables after the edge failed that check with
293,816 changes without a load. Finally the count of core edges in the window must be 40,000
within one, and it is exactly 40,000.

Results
-------

- The 1,146 bits of the lane's configuration words and the 75 bits of ``lmc_config`` never load
  in the window, because the configuration is written before motion starts.
- The interpolator is busy for 1,070 of the 40,000 cycles (ten setpoint sets). Its two largest
  banks, the control point copy (892 bits, 35 loads) and the basis and product registers of
  ``lmc_interpolator.sv:789`` (933 bits, 420 loads), load in less than 1.1% of the cycles.
- The lane's loop state (956 bits) shows a Load of 1.0000 only through the four free bits of
  ``voltage_valid`` and ``voltage_axis``. Its mean bit load is 0.0076.
- The planner's backward-pass registers (``lmc_planner.sv:177``) change in 97.4% of the cycles,
  and the segment and speed read registers of the point buffer in 93.6% and 95.0%.
- Over all 10,185 measured bits the mean bit load is 0.188 and the mean bit toggle 0.0122.
  7,799 bits sit in banks whose bit load is under 0.05, and 1,684 bits are free.

The table holds every bank, sorted by RTL bits. Register names are relative to the unit's instance
(``u_core.g_lane[*].u_lane`` for the servo lane).

===============  ===============================================================================  ==============================  ==========  ========  ===========  =========  ======  ======  ========  ==========
Unit             Registers                                                                        Block                           Clock       RTL bits  Synth flops  Free bits  Load    Change  Bit load  Bit toggle
===============  ===============================================================================  ==============================  ==========  ========  ===========  =========  ======  ======  ========  ==========
servo lane       g_axis_config[*].g_word[*].word                                                  lmc_servo_lane.sv:144           gated core  1146      1146         0          0.0000  0.0000  0.0000    0.0000
servo lane       integral_d, integral_q, 10 more                                                  lmc_servo_lane.sv:1001          core        956       949          4          1.0000  0.0391  0.0076    0.0003
interpolator     axis_value, position, 10 more                                                    lmc_interpolator.sv:789         core        933       933          0          0.0105  0.0072  0.0003    0.0001
interpolator     coordinate, half_weight                                                          lmc_interpolator.sv:174         core        892       892          0          0.0009  0.0002  0.0009    0.0000
servo lane       target_position, encoder_now, 5 more                                             lmc_servo_lane.sv:165           core        829       823          0          0.0010  0.0010  0.0003    0.0001
servo lane       cosine_value, sine_value, 13 more                                                lmc_servo_lane.sv:532           core        459       371          3          1.0000  0.0325  0.0265    0.0004
PWM              active, shadow                                                                   lmc_pwm.sv:43                   core        396       396          0          0.0035  0.0035  0.0018    0.0002
planner          candidate, work, 25 more                                                         lmc_planner.sv:560              core        364       354          12         1.0000  0.0132  0.0335    0.0001
interpolator     setpoint_pos, setpoint_vel, setpoint_valid                                       lmc_interpolator.sv:852         core        337       337          1          1.0000  0.0005  0.0032    0.0001
servo lane       held_position, held_velocity                                                     lmc_servo_lane.sv:440           gated core  336       336          0          0.0003  0.0003  0.0003    0.0001
packet decoder   body                                                                             lmc_packet_decoder.sv:63        gated core  320       320          0          0.4444  0.4444  0.4444    0.2036
capture          adc_shift                                                                        lmc_capture.sv:101              core        192       192          0          0.0160  0.0160  0.0160    0.0062
interpolator     weight_normalized, weight_sum, 5 more                                            lmc_interpolator.sv:286         core        180       180          0          0.0015  0.0008  0.0003    0.0001
planner          u_arith.low, u_arith.high, 12 more                                               lmc_planner_arith.sv:81         core        162       161          26         1.0000  0.1256  0.1977    0.0058
interpolator     u_mac.product_sum, u_mac.product_carry, 2 more                                   lmc_interpolator_mac.sv:114     core        156       126          155        1.0000  0.0213  1.0000    0.0059
planner          spd_wr_data, tag_distance, 15 more                                               lmc_planner.sv:177              core        156       144          91         1.0000  0.9743  0.8420    0.1225
interpolator     multiplicand, multiplier, 17 more                                                lmc_interpolator.sv:709         core        148       123          56         1.0000  0.0235  0.3916    0.0049
capture          enc_shift                                                                        lmc_capture.sv:150              core        144       144          0          0.0060  0.0060  0.0060    0.0028
interpolator     u_divider.divisor_three, u_divider.divisor, 2 more                               lmc_interpolator_divider.sv:70  core        130       127          0          0.0118  0.0103  0.0062    0.0010
host link        g_entry[*].entry                                                                 lmc_host_link.sv:93             gated host  128       128          0          0.4665  0.4649  0.0292    0.0145
servo lane       u_multiplier.stage_sum, u_multiplier.stage_carry, u_multiplier.stage_accumulate  lmc_lane_multiplier.sv:104      core        99        95           98         1.0000  0.0500  1.0000    0.0136
servo lane       pick_b, pick_a, 5 more                                                           lmc_servo_lane.sv:721           core        96        90           96         1.0000  0.0508  1.0000    0.0030
servo lane       limit_lower, result, 3 more                                                      lmc_servo_lane.sv:972           core        79        77           78         1.0000  0.0508  1.0000    0.0095
servo lane       u_multiplier.product_low, u_multiplier.high_stage_carry, 4 more                  lmc_lane_multiplier.sv:155      core        76        76           76         1.0000  0.0500  1.0000    0.0143
servo lane       u_output.voltage_u, u_output.voltage_v, 3 more                                   lmc_lane_output.sv:80           core        76        46           1          1.0000  0.0060  0.0161    0.0016
configuration    cfg_accel, cfg_feed, 6 more                                                      lmc_config.sv:45                core        75        75           0          0.0000  0.0000  0.0000    0.0000
interpolator     point_position, point_value                                                      lmc_interpolator.sv:618         core        64        64           64         1.0000  0.0177  1.0000    0.0052
interpolator     u_mac.sum                                                                        lmc_interpolator_mac.sv:149     core        64        64           64         1.0000  0.0181  1.0000    0.0072
point buffer     forward_data_1, forward_data_2                                                   lmc_point_buffer.sv:131         core        64        40           0          0.0000  0.0000  0.0000    0.0000
point buffer     point_ram0.read_data                                                             lmc_sram_1p.sv:51               core        64        64           64         1.0000  0.0009  1.0000    0.0003
point buffer     point_ram1.read_data                                                             lmc_sram_1p.sv:51               core        64        64           64         1.0000  0.0009  1.0000    0.0003
point buffer     point_ram2.read_data                                                             lmc_sram_1p.sv:51               core        64        64           64         1.0000  0.0009  1.0000    0.0003
point buffer     point_ram3.read_data                                                             lmc_sram_1p.sv:51               core        64        64           64         1.0000  0.0009  1.0000    0.0002
point buffer     segment_ram.read_data                                                            lmc_sram_1p.sv:51               core        64        64           64         1.0000  0.9361  1.0000    0.0227
servo lane       operand_a, operand_b, 4 more                                                     lmc_servo_lane.sv:778           core        57        57           57         1.0000  0.0508  1.0000    0.0165
interpolator     operation.bias, operation.constant, 9 more                                       lmc_interpolator.sv:587         core        55        30           55         1.0000  0.0222  1.0000    0.0019
servo lane       final_addend, final_select, 8 more                                               lmc_servo_lane.sv:887           core        55        55           55         1.0000  0.0607  1.0000    0.0119
servo lane       u_multiplier.product_low_aligned, u_multiplier.product_high                      lmc_lane_multiplier.sv:194      core        49        49           49         1.0000  0.0500  1.0000    0.0204
servo lane       current_beta, clarke_input, clarke_select                                        lmc_servo_lane.sv:361           core        48        48           48         1.0000  0.0280  1.0000    0.0047
point buffer     ring_count, pt_written_addr, 2 more                                              lmc_point_buffer.sv:92          core        42        32           1          1.0000  0.0223  0.0420    0.0028
interpolator     length, speed, s_zero                                                            lmc_interpolator.sv:112         core        41        41           0          0.0003  0.0003  0.0003    0.0000
servo lane       u_output.cmp_value, u_output.cmp_axis, u_output.cmp_valid                        lmc_lane_output.sv:132          core        37        37           37         1.0000  0.0060  1.0000    0.0029
servo lane       config_data, config_address, config_write                                        lmc_servo_lane.sv:113           core        33        33           33         1.0000  0.4444  1.0000    0.1974
point buffer     speed_ram.read_data                                                              lmc_sram_2p.sv:72               core        32        32           32         1.0000  0.9502  1.0000    0.1458
packet decoder   last_seq, packet_seq, 9 more                                                     lmc_packet_decoder.sv:77        core        31        31           4          1.0000  0.4777  0.2269    0.0322
interpolator     length_normalized, length_shift                                                  lmc_interpolator.sv:140         core        29        29           0          0.0003  0.0001  0.0003    0.0000
servo lane       pick_addend, pick_result, pick_velocity                                          lmc_servo_lane.sv:855           core        26        26           26         1.0000  0.0240  1.0000    0.0013
capture          start_high, start_low                                                            lmc_capture.sv:40               core        24        19           24         1.0000  0.0000  1.0000    0.0000
host link        byte_data, read_binary, 6 more                                                   lmc_host_link.sv:200            core        24        25           2          1.0000  0.9331  0.4721    0.1685
BIST             bist_addr, element, 5 more                                                       lmc_mbist.sv:57                 core        20        23           0          0.0000  0.0000  0.0000    0.0000
capture          adc_count, adc_busy, 4 more                                                      lmc_capture.sv:69               core        13        13           2          1.0000  0.0670  0.2000    0.0153
planner          newest_written, points_seen, new_segment                                         lmc_planner.sv:52               core        13        13           0          0.0111  0.0111  0.0094    0.0017
PWM              carrier_phase, setpoint_tick                                                     lmc_pwm.sv:26                   core        13        13           13         1.0000  1.0000  1.0000    0.1538
capture          enc_count, enc_busy, 4 more                                                      lmc_capture.sv:120              core        12        12           2          1.0000  0.0255  0.1836    0.0063
clock and reset  gate_open, phase_state, 3 more                                                   lmc_clock_reset.sv:33           core        11        13           2          1.0000  0.0000  1.0000    0.0000
interpolator     pt_rd_addr, pt_rd_en                                                             lmc_interpolator.sv:153         core        11        11           0          0.0013  0.0013  0.0013    0.0002
BIST             macro_error, compare_pipe, 2 more                                                lmc_mbist.sv:127                core        11        11           10         1.0000  0.0000  0.9091    0.0000
PWM              written, adc_seen, 4 more                                                        lmc_pwm.sv:70                   core        11        11           2          1.0000  0.0045  0.1839    0.0007
host link        write_binary, write_gray                                                         lmc_host_link.sv:69             host        10        9            0          0.4665  0.4665  0.4665    0.1370
interpolator     deadline_count, deadline_armed, evt_setpoint_overrun                             lmc_interpolator.sv:873         core        10        10           1          1.0000  0.0272  0.1245    0.0056
PWM              g_output[*].output_register                                                      lmc_pwm.sv:123                  core        10        10           10         1.0000  0.0050  1.0000    0.0005
host link        g_read_sync[*].u_read_sync.stage1, g_read_sync[*].u_read_sync.stage2             lmc_sync.sv:12                  host        10        10           10         0.5000  0.4666  0.5000    0.0933
host link        g_write_sync[*].u_write_sync.stage1, g_write_sync[*].u_write_sync.stage2         lmc_sync.sv:12                  core        10        10           10         1.0000  0.9331  1.0000    0.0933
host link        data_q, accept_q                                                                 lmc_host_link.sv:52             host        9         9            9          0.5000  0.4316  0.5000    0.1932
interpolator     step, busy                                                                       lmc_interpolator.sv:93          core        8         8            0          0.0267  0.0267  0.0267    0.0067
point buffer     forward_pipe, point_read_pipe, 2 more                                            lmc_point_buffer.sv:117         core        8         8            8          1.0000  0.0400  1.0000    0.0127
PWM              g_output[*].output_register                                                      lmc_pwm.sv:115                  core        8         8            8          1.0000  0.0040  1.0000    0.0005
servo lane       slot_axis, phase, 2 more                                                         lmc_servo_lane.sv:242           core        8         8            0          0.0360  0.0360  0.0173    0.0090
configuration    status                                                                           lmc_config.sv:80                core        5         5            5          1.0000  0.0000  1.0000    0.0000
clock and reset  reset_hold, bist_mode                                                            lmc_clock_reset.sv:142          core        3         3            2          1.0000  0.0000  0.6667    0.0000
host link        flush_request, host_ready, link_open                                             lmc_host_link.sv:140            host        3         3            1          0.5000  0.0000  0.3333    0.0000
interpolator     divider_step, load_speed, load_weight                                            lmc_interpolator.sv:212         core        3         3            3          1.0000  0.0018  1.0000    0.0008
configuration    fault_active, fault_n                                                            lmc_config.sv:93                core        2         2            2          1.0000  0.0000  1.0000    0.0000
servo lane       fault, servo_enable                                                              lmc_servo_lane.sv:94            core        2         2            2          1.0000  0.0000  1.0000    0.0000
clock and reset  u_bist_sync.stage1, u_bist_sync.stage2                                           lmc_sync.sv:12                  core        2         2            2          1.0000  0.0000  1.0000    0.0000
clock and reset  u_core_reset.stage1, u_core_reset.stage2                                         lmc_sync.sv:12                  core        2         2            2          1.0000  0.0000  1.0000    0.0000
clock and reset  u_host_reset.stage1, u_host_reset.stage2                                         lmc_sync.sv:12                  host        2         2            2          0.5000  0.0000  0.5000    0.0000
host link        u_ack_sync.stage1, u_ack_sync.stage2                                             lmc_sync.sv:12                  host        2         2            2          0.5000  0.0000  0.5000    0.0000
host link        u_link_reset.stage1, u_link_reset.stage2                                         lmc_sync.sv:12                  host        2         2            2          0.5000  0.0000  0.5000    0.0000
host link        u_request_sync.stage1, u_request_sync.stage2                                     lmc_sync.sv:12                  core        2         2            2          1.0000  0.0000  1.0000    0.0000
planner          traj_valid                                                                       lmc_planner.sv:930              core        1         1            1          1.0000  0.0005  1.0000    0.0005
servo lane       start_line                                                                       lmc_servo_lane.sv:208           core        1         1            1          1.0000  0.0010  1.0000    0.0010
===============  ===============================================================================  ==============================  ==========  ========  ===========  =========  ======  ======  ========  ==========

Totals: 82 banks, 10,185 of the RTL's 10,198 register bits measured, and all 9,915 flip-flops of
the synthesized netlist mapped to a bank.

Run
---

The table is the output of the script, at commit 49c9fb4 with ``rtl/``, ``tb/`` and
``design.json`` unchanged from it::

  BUILD=/var/cache/lydney_mc scripts/bank_loads.py --netlist build/synth/lydney_mc.v

It took 131 s on two cores and 184 s of CPU. The RTL bench build and run took 41 s, the model
bench build and its two runs 64 s, and Yosys and the count the rest. The window's trace is
27 MB. The last lines of its output were::

  window: 520135 to 920135 ns, 40000 core cycles
  banks: 82, flop bits measured 10185 of 10198 in the RTL
  synthesized flops: 9915 in build/synth/lydney_mc.v, 9915 mapped to a bank
  BANK LOADS DONE in 131 s, table in /var/cache/lydney_mc/activity/bank_loads.rst

The script fails on a log without the window figures, on a listed bank that the RTL does not
have, on a trace that lacks an expected signal and on a trace cut short. Each of the bad inputs
below was run once, with the log and trace of the run above for the arguments it does not
replace, and gave exit status 1:

======================================================  ==========================================================
Input                                                   Message
======================================================  ==========================================================
``--log tests/cases/bank_loads_bad.log``                ``has no FIGURE workload_to_ns``
``--banks tests/cases/bank_loads_bad.banks``            ``listed bank 'interpolator knot vector copy' has no
                                                        register u_core.u_interpolator.knot_copy``
``--vcd tests/cases/bank_loads_bad.vcd``                ``the trace has no signal u_core.u_pwm.written``
``--vcd`` of the window trace cut at 13.5 MB            ``the trace ends at 711888 ns, before the window end at
                                                        920135 ns``
======================================================  ==========================================================

Not measured
------------

- Ten bits of ``ring_head`` in the point buffer are never read and were removed before counting,
  as synthesis removes them. Three constant bits (``limit_upper[23]``, ``stage_carry[0]`` and
  ``product_carry[0]``) were removed as well.
- The latches of the 70 clock gates, the SRAM macros and the pads hold no flops and are not
  counted.
- The simulated model is the Yosys elaboration of the RTL, not the RTL text. Its agreement with
  the RTL rests on the bench and on the figures above, and no register-by-register comparison
  with an RTL trace was run.
- The loads are the RTL's enables. In the netlist every flop is a ``sg13g2_dfrbpq_1`` with its
  enable as a multiplexer in front, so a flop on an ungated clock is clocked on every edge
  whatever its Load.
- The trace is zero-delay, so Change and Bit toggle count settled values and no glitches.
- Only seed 1 of workload (a) was measured. Workload (b), scan shift, was not.
