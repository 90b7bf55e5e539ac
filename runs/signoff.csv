name,figure,value
ldm_channel,bench_symbol_cycles,4992
ldm_channel,cell_area_um2,670085
ldm_channel,core_area_um2,2.05316e+06
ldm_channel,die_area_um2,2.09115e+06
ldm_channel,excepted_endpoints,58
ldm_channel,exceptions,34
ldm_channel,hold_slack_ns,0.040189
ldm_channel,max_delays_ns,39.456
ldm_channel,period_ns,8.695
ldm_channel,power_mw,14.9667
ldm_channel,setup_slack_ns,-8.75395
ldm_channel,synth_cells,28482
ldm_channel,timed_endpoints,52270
ldm_channel,wire_length_um,2.04611e+06
passaic_ldm,bench_symbol_cycles,4992
passaic_ldm,cell_area_um2,264113
passaic_ldm,core_area_um2,9.86515e+06
passaic_ldm,die_area_um2,9.99161e+06
passaic_ldm,excepted_endpoints,106
passaic_ldm,exceptions,29
passaic_ldm,hold_slack_ns,-0.280625
passaic_ldm,max_delays_ns,39.456
passaic_ldm,period_ns,8.695
passaic_ldm,power_mw,66.8971
passaic_ldm,setup_slack_ns,-3.40273
passaic_ldm,synth_cells,9380
passaic_ldm,timed_endpoints,23417
passaic_ldm,wire_length_um,1.62917e+06
