name,figure,value
mce,bench_bubble_sector_chan_cycles,1025
mce,bench_commit_contended_cycles,500
mce,bench_commit_pair_cycles,6
mce,bench_commit_visible_cycles,5
mce,bench_sector_chan_cycles,1024
mce,bench_sector_chan_cycles_60mhz,1024
mce,cell_area_um2,678675
mce,core_area_um2,3.26489e+06
mce,die_area_um2,3.36552e+06
mce,excepted_endpoints,12374
mce,exceptions,12
mce,hold_slack_ns,0.048564
mce,max_delays_ns,15
mce,period_ns,8.333
mce,power_mw,47.425
mce,setup_slack_ns,0.798457
mce,synth_cells,31009
mce,timed_endpoints,37736
mce,wire_length_um,3.1395e+06
