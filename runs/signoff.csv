name,figure,value
castine,bench_cycles,240312
castine,bench_input_pixels_per_cycle,1
castine,bench_picture_end_ns,1.57999e+06
castine,bench_picture_start_ns,1.38931e+06
castine,cell_area_um2,662278
castine,core_area_um2,2.64666e+06
castine,die_area_um2,6.2208e+06
castine,excepted_endpoints,1704
castine,exceptions,22
castine,hold_slack_ns,0.057859
castine,max_delays_ns,47.407
castine,period_ns,7.407
castine,power_mw,23.7326
castine,setup_slack_ns,0.835675
castine,synth_cells,25653
castine,timed_endpoints,58096
castine,wire_length_um,2.29622e+06
