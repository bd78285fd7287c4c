name,figure,value
prml_adapt,bench_cycles,19867
prml_adapt,bench_msample_per_s,560
prml_adapt,cell_area_um2,637509
prml_adapt,core_area_um2,2.86628e+06
prml_adapt,die_area_um2,2.9583e+06
prml_adapt,excepted_endpoints,8530
prml_adapt,exceptions,14
prml_adapt,hold_slack_ns,0.120023
prml_adapt,max_delays_ns,7.1428
prml_adapt,period_ns,7.1428
prml_adapt,power_mw,91.8563
prml_adapt,setup_slack_ns,0.311287
prml_adapt,synth_cells,33416
prml_adapt,timed_endpoints,25689
prml_adapt,wire_length_um,2.27801e+06
prml_adapt_150,bench_cycles,19864
prml_adapt_150,bench_msample_per_s,560
prml_adapt_150,cell_area_um2,637509
prml_adapt_150,core_area_um2,2.86628e+06
prml_adapt_150,die_area_um2,2.9583e+06
prml_adapt_150,excepted_endpoints,8530
prml_adapt_150,exceptions,14
prml_adapt_150,hold_slack_ns,0.120023
prml_adapt_150,max_delays_ns,6.6667
prml_adapt_150,msample_per_s_150,600
prml_adapt_150,period_ns,6.6667
prml_adapt_150,power_mw,98.3734
prml_adapt_150,setup_slack_ns,-0.150514
prml_adapt_150,synth_cells,33416
prml_adapt_150,timed_endpoints,25689
prml_adapt_150,wire_length_um,2.27801e+06
