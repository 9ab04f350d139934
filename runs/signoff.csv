name,figure,value
atvd,bench_adc_msps,54.0015
atvd,bench_cvbs_msps,27
atvd,bench_cycles,238918
atvd,bench_restart_adc_latency,3
atvd,bench_restart_adc_stops,20
atvd,bench_restart_aud_latency,367
atvd,bench_restart_aud_stops,5
atvd,bench_restart_cycles,33728
atvd,bench_restart_lost_samples,0
atvd,bench_restart_repeated_samples,0
atvd,bench_restart_vid_latency,80
atvd,bench_restart_vid_stops,20
atvd,cell_area_um2,1.86949e+06
atvd,core_area_um2,4.27288e+06
atvd,die_area_um2,4.36567e+06
atvd,excepted_endpoints,6274
atvd,exceptions,34
atvd,hold_slack_ns,0.048286
atvd,max_delays_ns,26.085
atvd,period_ns,8.695
atvd,power_mw,118.241
atvd,setup_slack_ns,0.215606
atvd,synth_cells,104743
atvd,timed_endpoints,53639
atvd,wire_length_um,4.4594e+06
