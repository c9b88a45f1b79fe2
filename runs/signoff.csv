name,figure,value
reindeer_det,bench_adaptation_pixels,5
reindeer_det,bench_pixels_per_cycle,0.9606
reindeer_det,cell_area_um2,673269
reindeer_det,core_area_um2,2.50692e+06
reindeer_det,die_area_um2,2.57742e+06
reindeer_det,excepted_endpoints,1552
reindeer_det,exceptions,12
reindeer_det,hold_slack_ns,0.040211
reindeer_det,max_delays_ns,8.333
reindeer_det,period_ns,8.333
reindeer_det,power_mw,82.8939
reindeer_det,setup_slack_ns,1.11472
reindeer_det,synth_cells,31552
reindeer_det,timed_endpoints,24214
reindeer_det,wire_length_um,2.09821e+06
