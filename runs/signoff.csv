name,figure,value
prml_adapt,bench_cycles,19707
prml_adapt,bench_msample_per_s,560
prml_adapt,cell_area_um2,642617
prml_adapt,core_area_um2,2.86628e+06
prml_adapt,die_area_um2,2.9583e+06
prml_adapt,excepted_endpoints,8512
prml_adapt,exceptions,16
prml_adapt,hold_slack_ns,0.049105
prml_adapt,max_delays_ns,7.1428
prml_adapt,period_ns,7.1428
prml_adapt,power_mw,91.8044
prml_adapt,setup_slack_ns,0.179398
prml_adapt,synth_cells,34326
prml_adapt,timed_endpoints,25606
prml_adapt,wire_length_um,2.44137e+06
