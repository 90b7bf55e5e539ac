name,figure,value
ldm_channel,bench_symbol_cycles,4992
ldm_channel,cell_area_um2,658598
ldm_channel,core_area_um2,2.1891e+06
ldm_channel,die_area_um2,2.22704e+06
ldm_channel,excepted_endpoints,66
ldm_channel,exceptions,34
ldm_channel,hold_slack_ns,0.079966
ldm_channel,max_delays_ns,39.456
ldm_channel,period_ns,8.695
ldm_channel,power_mw,14.5044
ldm_channel,setup_slack_ns,0.041046
ldm_channel,synth_cells,31456
ldm_channel,timed_endpoints,53289
ldm_channel,wire_length_um,2.3036e+06
passaic_ldm,bench_symbol_cycles,4992
passaic_ldm,cell_area_um2,353325
passaic_ldm,core_area_um2,1.03707e+07
passaic_ldm,die_area_um2,1.04935e+07
passaic_ldm,excepted_endpoints,154
passaic_ldm,exceptions,34
passaic_ldm,hold_slack_ns,0.081385
passaic_ldm,max_delays_ns,46.551
passaic_ldm,period_ns,8.695
passaic_ldm,power_mw,72.2407
passaic_ldm,setup_slack_ns,0.150707
passaic_ldm,synth_cells,11444
passaic_ldm,timed_endpoints,29125
passaic_ldm,wire_length_um,1.71718e+06
