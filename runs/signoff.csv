name,figure,value
gienah_fpr,bench_latency_cycles,12
gienah_fpr,bench_pixels_per_cycle,1.5
gienah_fpr,cell_area_um2,1.63661e+06
gienah_fpr,core_area_um2,3.64354e+06
gienah_fpr,die_area_um2,3.73391e+06
gienah_fpr,excepted_endpoints,12256
gienah_fpr,exceptions,10
gienah_fpr,hold_slack_ns,0.060964
gienah_fpr,max_delays_ns,7.3
gienah_fpr,period_ns,7.3
gienah_fpr,power_mw,76.3192
gienah_fpr,setup_slack_ns,0.072781
gienah_fpr,synth_cells,87839
gienah_fpr,timed_endpoints,105480
gienah_fpr,wire_length_um,5.36065e+06
