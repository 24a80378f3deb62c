name,figure,value
binning_tile,bench_delivery_rate_pct,100
binning_tile,bench_fe_to_engine_cycles,10
binning_tile,bench_virus_window_end_ns,20945.4
binning_tile,bench_virus_window_start_ns,3028.4
binning_tile,cell_area_um2,4386.57
binning_tile,core_area_um2,7077.25
binning_tile,die_area_um2,7468.36
binning_tile,excepted_endpoints,0
binning_tile,exceptions,2
binning_tile,hold_slack_ns,0.009636
binning_tile,period_ns,0.943
binning_tile,power_mw,23.5609
binning_tile,setup_slack_ns,0.002146
binning_tile,synth_cells,25927
binning_tile,timed_endpoints,24156
binning_tile,wire_length_um,233955
gudja_pd,bench_delivery_rate_pct,100
gudja_pd,bench_fe_to_engine_cycles,10
gudja_pd,bench_virus_window_end_ns,20945.4
gudja_pd,bench_virus_window_start_ns,3028.4
gudja_pd,cell_area_um2,5039.23
gudja_pd,core_area_um2,93801.9
gudja_pd,die_area_um2,93958.1
gudja_pd,excepted_endpoints,257
gudja_pd,exceptions,13
gudja_pd,hold_slack_ns,0.010019
gudja_pd,max_delays_ns,0.943
gudja_pd,period_ns,0.943
gudja_pd,power_mw,224.646
gudja_pd,setup_slack_ns,0.007434
gudja_pd,synth_cells,23966
gudja_pd,timed_endpoints,29544
gudja_pd,wire_length_um,518361
