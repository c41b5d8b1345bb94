name,figure,value
pcu,bench_latency_cycles,4128
pcu,bench_overlapping_pulses,16
pcu,bench_overlapping_pulses_per_channel,0
pcu,bench_samples_per_cycle,1
pcu,cell_area_um2,1.97856e+06
pcu,core_area_um2,4.16178e+06
pcu,die_area_um2,4.805e+06
pcu,excepted_endpoints,30286
pcu,exceptions,24
pcu,hold_slack_ns,0.063586
pcu,latency_spread_cycles,0
pcu,max_delays_ns,6.1
pcu,period_ns,6.1094
pcu,power_mw,85.1831
pcu,setup_slack_ns,0.034906
pcu,synth_cells,101148
pcu,timed_endpoints,139169
pcu,wire_length_um,9.81123e+06
pcu_eco,bench_latency_cycles,4128
pcu_eco,bench_overlapping_pulses,16
pcu_eco,bench_overlapping_pulses_per_channel,0
pcu_eco,bench_resolved_pulses_per_channel,4
pcu_eco,bench_samples_per_cycle,1
pcu_eco,bench_uncancelled_unflagged_samples,0
pcu_eco,bench_unresolved_flags_noise_32,39
pcu_eco,bench_unresolved_flags_noise_8,38
pcu_eco,bench_unresolved_flags_weak_pulses_128,2
pcu_eco,bench_unresolved_flags_weak_pulses_80,20
pcu_eco,cell_area_um2,2.10462e+06
pcu_eco,core_area_um2,4.16178e+06
pcu_eco,die_area_um2,4.805e+06
pcu_eco,excepted_endpoints,31186
pcu_eco,exceptions,24
pcu_eco,hold_slack_ns,0.025171
pcu_eco,latency_spread_cycles,0
pcu_eco,max_delays_ns,6.1
pcu_eco,period_ns,6.1094
pcu_eco,power_mw,93.1636
pcu_eco,setup_slack_ns,-0.401672
pcu_eco,synth_cells,105411
pcu_eco,timed_endpoints,145336
pcu_eco,wire_length_um,1.13237e+07
