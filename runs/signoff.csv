name,figure,value
lydney_mc-a,adc_pwm_margin_cycles,28
lydney_mc-a,bench_adc_pwm_cycles,84
lydney_mc-a,bench_bist_cycles,10250
lydney_mc-a,bench_lanes,1
lydney_mc-a,bench_setpoint_cycles,111
lydney_mc-a,bench_shift_from_ns,115
lydney_mc-a,bench_shift_to_ns,51285
lydney_mc-a,bench_workload_from_ns,520135
lydney_mc-a,bench_workload_to_ns,920135
lydney_mc-a,cell_area_um2,1.34195e+06
lydney_mc-a,core_area_um2,5.35219e+06
lydney_mc-a,die_area_um2,9.23698e+06
lydney_mc-a,excepted_endpoints,42953
lydney_mc-a,exceptions,28
lydney_mc-a,hold_slack_ns,0.063405
lydney_mc-a,max_delays_ns,10
lydney_mc-a,multicycles,12
lydney_mc-a,period_ns,10
lydney_mc-a,power_mw,86.6836
lydney_mc-a,setup_slack_ns,0.211939
lydney_mc-a,synth_cells,61553
lydney_mc-a,timed_endpoints,124871
lydney_mc-a,wire_length_um,5.27942e+06
lydney_mc-b,adc_pwm_margin_cycles,28
lydney_mc-b,bench_adc_pwm_cycles,84
lydney_mc-b,bench_bist_cycles,10250
lydney_mc-b,bench_lanes,1
lydney_mc-b,bench_setpoint_cycles,111
lydney_mc-b,bench_shift_from_ns,115
lydney_mc-b,bench_shift_to_ns,51285
lydney_mc-b,bench_workload_from_ns,520135
lydney_mc-b,bench_workload_to_ns,920135
lydney_mc-b,cell_area_um2,1.34195e+06
lydney_mc-b,core_area_um2,5.35219e+06
lydney_mc-b,die_area_um2,9.23698e+06
lydney_mc-b,excepted_endpoints,42953
lydney_mc-b,exceptions,28
lydney_mc-b,hold_slack_ns,0.063405
lydney_mc-b,max_delays_ns,10
lydney_mc-b,multicycles,12
lydney_mc-b,period_ns,10
lydney_mc-b,power_mw,57.6339
lydney_mc-b,setup_slack_ns,0.211939
lydney_mc-b,synth_cells,61553
lydney_mc-b,timed_endpoints,124871
lydney_mc-b,wire_length_um,5.27942e+06
