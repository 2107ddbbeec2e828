name,figure,value
apure_dsc,bench_gpix_per_s,3.2
apure_dsc,cell_area_um2,25179.9
apure_dsc,core_area_um2,88322.9
apure_dsc,die_area_um2,90782.5
apure_dsc,excepted_endpoints,3324
apure_dsc,exceptions,10
apure_dsc,hold_slack_ns,0.008512
apure_dsc,max_delays_ns,1.25
apure_dsc,period_ns,1.25
apure_dsc,power_mw,75.9576
apure_dsc,setup_slack_ns,0.053614
apure_dsc,synth_cells,141633
apure_dsc,timed_endpoints,135260
apure_dsc,wire_length_um,1.04269e+06
apure_dsc_short,bench_gpix_per_s,3.2
apure_dsc_short,cell_area_um2,25336
apure_dsc_short,core_area_um2,78779.9
apure_dsc_short,die_area_um2,81138
apure_dsc_short,excepted_endpoints,3324
apure_dsc_short,exceptions,10
apure_dsc_short,hold_slack_ns,0.012956
apure_dsc_short,max_delays_ns,1.25
apure_dsc_short,period_ns,1.25
apure_dsc_short,power_mw,76.2867
apure_dsc_short,setup_slack_ns,0.043231
apure_dsc_short,synth_cells,141633
apure_dsc_short,timed_endpoints,135260
apure_dsc_short,wire_length_um,1.08038e+06
apure_dsc_short_eco1,bench_gpix_per_s,3.2
apure_dsc_short_eco1,cell_area_um2,23834
apure_dsc_short_eco1,core_area_um2,78779.9
apure_dsc_short_eco1,die_area_um2,81138
apure_dsc_short_eco1,excepted_endpoints,3324
apure_dsc_short_eco1,exceptions,10
apure_dsc_short_eco1,hold_slack_ns,0.011995
apure_dsc_short_eco1,max_delays_ns,1.25
apure_dsc_short_eco1,period_ns,1.25
apure_dsc_short_eco1,power_mw,75.5273
apure_dsc_short_eco1,setup_slack_ns,0.030109
apure_dsc_short_eco1,synth_cells,132635
apure_dsc_short_eco1,timed_endpoints,129248
apure_dsc_short_eco1,wire_length_um,1.00204e+06
