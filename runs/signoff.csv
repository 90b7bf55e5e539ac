name,figure,value
ldm_channel,bench_symbol_cycles,4992
ldm_channel,cell_area_um2,672001
ldm_channel,core_area_um2,2.19415e+06
ldm_channel,die_area_um2,2.23215e+06
ldm_channel,excepted_endpoints,66
ldm_channel,exceptions,34
ldm_channel,hold_slack_ns,0.079945
ldm_channel,max_delays_ns,39.456
ldm_channel,period_ns,8.695
ldm_channel,power_mw,16.8189
ldm_channel,setup_slack_ns,-0.300318
ldm_channel,synth_cells,30249
ldm_channel,timed_endpoints,52718
ldm_channel,wire_length_um,2.27339e+06
passaic_ldm,bench_symbol_cycles,4992
passaic_ldm,cell_area_um2,293289
passaic_ldm,core_area_um2,1.02626e+07
passaic_ldm,die_area_um2,1.03848e+07
passaic_ldm,excepted_endpoints,144
passaic_ldm,exceptions,32
passaic_ldm,hold_slack_ns,0.058737
passaic_ldm,max_delays_ns,39.456
passaic_ldm,period_ns,8.695
passaic_ldm,power_mw,79.1679
passaic_ldm,setup_slack_ns,0
passaic_ldm,synth_cells,9803
passaic_ldm,timed_endpoints,24767
passaic_ldm,wire_length_um,1.57565e+06
