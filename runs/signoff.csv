name,figure,value
tnr,bench_pixels_per_kcycle,1000
tnr,cell_area_um2,8197.27
tnr,core_area_um2,25824.1
tnr,die_area_um2,27570
tnr,excepted_endpoints,4420
tnr,exceptions,9
tnr,hold_slack_ns,0.008928
tnr,max_delays_ns,0.889
tnr,period_ns,0.889
tnr,power_mw,40.4711
tnr,setup_slack_ns,0.004259
tnr,synth_cells,50103
tnr,timed_endpoints,54219
tnr,wire_length_um,307706
