name,figure,value
pyrite,bench_bist_cycles,42265
pyrite,bench_lanes,8
pyrite,bench_revision,3
pyrite,bench_search_cycles,454725
pyrite,cell_area_um2,969975
pyrite,core_area_um2,1.3137e+07
pyrite,die_area_um2,1.91462e+07
pyrite,excepted_endpoints,20862
pyrite,exceptions,25
pyrite,hold_slack_ns,0.014099
pyrite,max_delays_ns,11.428
pyrite,period_ns,11.428
pyrite,power_mw,49.6699
pyrite,search_cycles_at_16_lanes,227362
pyrite,setup_slack_ns,1.3862
pyrite,synth_cells,45178
pyrite,timed_endpoints,85765
pyrite,wire_length_um,4.74702e+06
pyrite-rev2,bench_bist_cycles,42265
pyrite-rev2,bench_lanes,8
pyrite-rev2,bench_revision,2
pyrite-rev2,bench_search_cycles,454725
pyrite-rev2,cell_area_um2,987928
pyrite-rev2,core_area_um2,1.3137e+07
pyrite-rev2,die_area_um2,1.91462e+07
pyrite-rev2,excepted_endpoints,20638
pyrite-rev2,exceptions,25
pyrite-rev2,hold_slack_ns,0.072296
pyrite-rev2,max_delays_ns,11.428
pyrite-rev2,period_ns,11.428
pyrite-rev2,power_mw,49.9317
pyrite-rev2,search_cycles_at_16_lanes,227362
pyrite-rev2,setup_slack_ns,1.27852
pyrite-rev2,synth_cells,44898
pyrite-rev2,timed_endpoints,85738
pyrite-rev2,wire_length_um,4.3496e+06
