name,figure,value
fcu_link_select,cell_area_um2,1733.12
fcu_link_select,core_area_um2,8745.67
fcu_link_select,die_area_um2,9155.07
fcu_link_select,excepted_endpoints,338
fcu_link_select,exceptions,13
fcu_link_select,hold_slack_ns,0.004429
fcu_link_select,max_delays_ns,1
fcu_link_select,period_ns,1
fcu_link_select,power_mw,29.3766
fcu_link_select,setup_slack_ns,0.110178
fcu_link_select,synth_cells,9700
fcu_link_select,timed_endpoints,10384
fcu_link_select,wire_length_um,60780.7
fcu_tile,cell_area_um2,3753.37
fcu_tile,core_area_um2,7759.83
fcu_tile,die_area_um2,8168.3
fcu_tile,excepted_endpoints,302
fcu_tile,exceptions,13
fcu_tile,hold_slack_ns,0.009992
fcu_tile,max_delays_ns,1
fcu_tile,period_ns,1
fcu_tile,power_mw,19.7041
fcu_tile,setup_slack_ns,0.015324
fcu_tile,synth_cells,25980
fcu_tile,timed_endpoints,16296
fcu_tile,wire_length_um,221847
fcu_top,bench_level_write_cycles,5
fcu_top,bench_lookup_interval_cycles,1
fcu_top,bench_refresh_cycles,128
fcu_top,bench_update_interval_cycles,1
fcu_top,cell_area_um2,904.674
fcu_top,core_area_um2,71165.3
fcu_top,die_area_um2,72328.5
fcu_top,excepted_endpoints,358
fcu_top,exceptions,13
fcu_top,hold_slack_ns,0.014485
fcu_top,max_delays_ns,1
fcu_top,period_ns,1
fcu_top,power_mw,109.549
fcu_top,setup_slack_ns,0.040079
fcu_top,synth_cells,3436
fcu_top,timed_endpoints,5994
fcu_top,wire_length_um,116194
