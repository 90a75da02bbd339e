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
tnr_ghost_status,bench_pixels_per_kcycle,1000
tnr_ghost_status,cell_area_um2,8198.87
tnr_ghost_status,core_area_um2,25824.1
tnr_ghost_status,die_area_um2,27570
tnr_ghost_status,excepted_endpoints,4424
tnr_ghost_status,exceptions,9
tnr_ghost_status,hold_slack_ns,0.007962
tnr_ghost_status,max_delays_ns,0.889
tnr_ghost_status,period_ns,0.889
tnr_ghost_status,power_mw,40.4742
tnr_ghost_status,setup_slack_ns,0.004266
tnr_ghost_status,synth_cells,50142
tnr_ghost_status,timed_endpoints,54237
tnr_ghost_status,wire_length_um,308040
tnr_reset_weight,bench_pixels_per_kcycle,1000
tnr_reset_weight,cell_area_um2,8199.53
tnr_reset_weight,core_area_um2,25824.1
tnr_reset_weight,die_area_um2,27570
tnr_reset_weight,excepted_endpoints,4424
tnr_reset_weight,exceptions,9
tnr_reset_weight,hold_slack_ns,0.007962
tnr_reset_weight,max_delays_ns,0.889
tnr_reset_weight,period_ns,0.889
tnr_reset_weight,power_mw,40.5074
tnr_reset_weight,setup_slack_ns,0.004266
tnr_reset_weight,synth_cells,50678
tnr_reset_weight,timed_endpoints,54234
tnr_reset_weight,wire_length_um,308067
