name,figure,value
ldm_channel,bench_symbol_cycles,4992
ldm_channel,cell_area_um2,709683
ldm_channel,core_area_um2,2.21593e+06
ldm_channel,die_area_um2,2.25428e+06
ldm_channel,excepted_endpoints,66
ldm_channel,exceptions,34
ldm_channel,hold_slack_ns,0.067242
ldm_channel,max_delays_ns,39.456
ldm_channel,period_ns,8.695
ldm_channel,power_mw,15.7401
ldm_channel,setup_slack_ns,-0.996823
ldm_channel,synth_cells,30321
ldm_channel,timed_endpoints,52714
ldm_channel,wire_length_um,2.36337e+06
passaic_ldm,bench_symbol_cycles,4992
passaic_ldm,cell_area_um2,302216
passaic_ldm,core_area_um2,1.05899e+07
passaic_ldm,die_area_um2,1.07141e+07
passaic_ldm,excepted_endpoints,116
passaic_ldm,exceptions,30
passaic_ldm,hold_slack_ns,0.070138
passaic_ldm,max_delays_ns,39.456
passaic_ldm,period_ns,8.695
passaic_ldm,power_mw,74.9767
passaic_ldm,setup_slack_ns,-0.041725
passaic_ldm,synth_cells,9803
passaic_ldm,timed_endpoints,24795
passaic_ldm,wire_length_um,1.59035e+06
