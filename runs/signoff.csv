name,figure,value
reindeer_det,bench_adaptation_pixels,5
reindeer_det,bench_mbist_cycles,9313
reindeer_det,bench_mbist_end_ns,157279
reindeer_det,bench_mbist_start_ns,79665
reindeer_det,bench_pixels_per_cycle,0.9606
reindeer_det,cell_area_um2,709619
reindeer_det,core_area_um2,2.16713e+06
reindeer_det,die_area_um2,2.23271e+06
reindeer_det,excepted_endpoints,1599
reindeer_det,exceptions,15
reindeer_det,hold_slack_ns,0.058392
reindeer_det,max_delays_ns,8.333
reindeer_det,period_ns,8.333
reindeer_det,power_mw,60.5274
reindeer_det,setup_slack_ns,1.28883
reindeer_det,synth_cells,31270
reindeer_det,timed_endpoints,28604
reindeer_det,wire_length_um,2.34424e+06
reindeer_det_150,bench_adaptation_pixels,5
reindeer_det_150,bench_mbist_cycles,9313
reindeer_det_150,bench_mbist_end_ns,126305
reindeer_det_150,bench_mbist_start_ns,64207
reindeer_det_150,bench_pixels_per_cycle,0.9606
reindeer_det_150,cell_area_um2,709619
reindeer_det_150,core_area_um2,2.16713e+06
reindeer_det_150,die_area_um2,2.23271e+06
reindeer_det_150,excepted_endpoints,1599
reindeer_det_150,exceptions,15
reindeer_det_150,hold_slack_ns,0.058392
reindeer_det_150,max_delays_ns,15
reindeer_det_150,period_ns,6.667
reindeer_det_150,power_mw,75.4717
reindeer_det_150,setup_slack_ns,0.551811
reindeer_det_150,synth_cells,31270
reindeer_det_150,timed_endpoints,28604
reindeer_det_150,wire_length_um,2.34424e+06
reindeer_det_160,bench_adaptation_pixels,5
reindeer_det_160,bench_mbist_cycles,9313
reindeer_det_160,bench_mbist_end_ns,118550
reindeer_det_160,bench_mbist_start_ns,60344
reindeer_det_160,bench_pixels_per_cycle,0.9606
reindeer_det_160,cell_area_um2,709619
reindeer_det_160,core_area_um2,2.16713e+06
reindeer_det_160,die_area_um2,2.23271e+06
reindeer_det_160,excepted_endpoints,1599
reindeer_det_160,exceptions,15
reindeer_det_160,hold_slack_ns,0.058392
reindeer_det_160,max_delays_ns,14.583
reindeer_det_160,period_ns,6.25
reindeer_det_160,power_mw,80.4669
reindeer_det_160,setup_slack_ns,0.147311
reindeer_det_160,synth_cells,31270
reindeer_det_160,timed_endpoints,28604
reindeer_det_160,wire_length_um,2.34424e+06
