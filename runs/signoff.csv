name,figure,value
reindeer_det,bench_adaptation_pixels,5
reindeer_det,bench_mbist_cycles,28843
reindeer_det,bench_pixels_per_cycle,0.9606
reindeer_det,cell_area_um2,703864
reindeer_det,core_area_um2,2.50692e+06
reindeer_det,die_area_um2,2.57742e+06
reindeer_det,excepted_endpoints,1605
reindeer_det,exceptions,15
reindeer_det,hold_slack_ns,0.055383
reindeer_det,max_delays_ns,8.333
reindeer_det,period_ns,8.333
reindeer_det,power_mw,82.2801
reindeer_det,setup_slack_ns,1.0755
reindeer_det,synth_cells,33243
reindeer_det,timed_endpoints,26876
reindeer_det,wire_length_um,2.25762e+06
