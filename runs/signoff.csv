name,figure,value
pcu,bench_latency_cycles,4128
pcu,bench_overlapping_pulses,16
pcu,bench_overlapping_pulses_per_channel,0
pcu,bench_resolved_pulses_per_channel,4
pcu,bench_samples_per_cycle,1
pcu,bench_uncancelled_unflagged_samples,0
pcu,bench_unresolved_flags_noise_32,39
pcu,bench_unresolved_flags_noise_8,38
pcu,bench_unresolved_flags_weak_pulses_128,2
pcu,bench_unresolved_flags_weak_pulses_80,20
pcu,cell_area_um2,2.09375e+06
pcu,core_area_um2,4.16178e+06
pcu,die_area_um2,4.805e+06
pcu,excepted_endpoints,31566
pcu,exceptions,24
pcu,hold_slack_ns,0.053069
pcu,latency_spread_cycles,0
pcu,max_delays_ns,6.1
pcu,period_ns,6.1094
pcu,power_mw,92.9128
pcu,setup_slack_ns,0.093402
pcu,synth_cells,106431
pcu,timed_endpoints,147046
pcu,wire_length_um,1.02426e+07
