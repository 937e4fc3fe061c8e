name,figure,value
mce,bench_bubble_sector_chan_cycles,1025
mce,bench_commit_contended_cycles,500
mce,bench_commit_pair_cycles,6
mce,bench_commit_visible_cycles,5
mce,bench_sector_chan_cycles,1024
mce,bench_sector_chan_cycles_60mhz,1024
mce,cell_area_um2,679395
mce,core_area_um2,3.26489e+06
mce,die_area_um2,3.36552e+06
mce,excepted_endpoints,12382
mce,exceptions,12
mce,hold_slack_ns,0.061027
mce,max_delays_ns,15
mce,period_ns,8.333
mce,power_mw,47.4316
mce,setup_slack_ns,0.798356
mce,synth_cells,31009
mce,timed_endpoints,37740
mce,wire_length_um,3.14006e+06
mce-133,bench_bubble_sector_chan_cycles,1025
mce-133,bench_commit_contended_cycles,354
mce-133,bench_commit_pair_cycles,6
mce-133,bench_commit_visible_cycles,5
mce-133,bench_sector_chan_cycles,1024
mce-133,bench_sector_chan_cycles_60mhz,1024
mce-133,cell_area_um2,682699
mce-133,core_area_um2,3.26489e+06
mce-133,die_area_um2,3.36552e+06
mce-133,excepted_endpoints,12426
mce-133,exceptions,12
mce-133,hold_slack_ns,0.071646
mce-133,max_delays_ns,15
mce-133,period_ns,7.5
mce-133,power_mw,50.9424
mce-133,setup_slack_ns,0.30923
mce-133,synth_cells,31113
mce-133,timed_endpoints,37872
mce-133,wire_length_um,2.99143e+06
mce-133-release-1-5,bench_bubble_sector_chan_cycles,1025
mce-133-release-1-5,bench_commit_contended_cycles,354
mce-133-release-1-5,bench_commit_pair_cycles,6
mce-133-release-1-5,bench_commit_visible_cycles,5
mce-133-release-1-5,bench_sector_chan_cycles,1024
mce-133-release-1-5,bench_sector_chan_cycles_60mhz,1024
mce-133-release-1-5,cell_area_um2,713360
mce-133-release-1-5,core_area_um2,3.26489e+06
mce-133-release-1-5,die_area_um2,3.36552e+06
mce-133-release-1-5,excepted_endpoints,12426
mce-133-release-1-5,exceptions,12
mce-133-release-1-5,hold_slack_ns,0.071649
mce-133-release-1-5,max_delays_ns,15
mce-133-release-1-5,period_ns,7.5
mce-133-release-1-5,power_mw,50.9484
mce-133-release-1-5,setup_slack_ns,0.297747
mce-133-release-1-5,synth_cells,31113
mce-133-release-1-5,timed_endpoints,37872
mce-133-release-1-5,wire_length_um,3.00679e+06
mce-133-release-1-6,bench_bubble_sector_chan_cycles,1025
mce-133-release-1-6,bench_commit_contended_cycles,354
mce-133-release-1-6,bench_commit_pair_cycles,6
mce-133-release-1-6,bench_commit_visible_cycles,5
mce-133-release-1-6,bench_sector_chan_cycles,1024
mce-133-release-1-6,bench_sector_chan_cycles_60mhz,1024
mce-133-release-1-6,cell_area_um2,713360
mce-133-release-1-6,core_area_um2,3.26489e+06
mce-133-release-1-6,die_area_um2,3.36552e+06
mce-133-release-1-6,excepted_endpoints,12428
mce-133-release-1-6,exceptions,12
mce-133-release-1-6,hold_slack_ns,0.071649
mce-133-release-1-6,max_delays_ns,15
mce-133-release-1-6,period_ns,7.5
mce-133-release-1-6,power_mw,50.963
mce-133-release-1-6,setup_slack_ns,0.289555
mce-133-release-1-6,synth_cells,31160
mce-133-release-1-6,timed_endpoints,37876
mce-133-release-1-6,wire_length_um,3.01045e+06
mce-133-release-1-8,bench_bubble_sector_chan_cycles,1025
mce-133-release-1-8,bench_commit_contended_cycles,354
mce-133-release-1-8,bench_commit_pair_cycles,6
mce-133-release-1-8,bench_commit_visible_cycles,5
mce-133-release-1-8,bench_sector_chan_cycles,1024
mce-133-release-1-8,bench_sector_chan_cycles_60mhz,1024
mce-133-release-1-8,cell_area_um2,719836
mce-133-release-1-8,core_area_um2,3.26489e+06
mce-133-release-1-8,die_area_um2,3.36552e+06
mce-133-release-1-8,excepted_endpoints,11086
mce-133-release-1-8,exceptions,12
mce-133-release-1-8,hold_slack_ns,0.07224
mce-133-release-1-8,max_delays_ns,15
mce-133-release-1-8,period_ns,7.5
mce-133-release-1-8,power_mw,51.2094
mce-133-release-1-8,setup_slack_ns,0.478015
mce-133-release-1-8,synth_cells,31808
mce-133-release-1-8,timed_endpoints,36565
mce-133-release-1-8,wire_length_um,3.04703e+06
mce-diodes,bench_bubble_sector_chan_cycles,1025
mce-diodes,bench_commit_contended_cycles,500
mce-diodes,bench_commit_pair_cycles,6
mce-diodes,bench_commit_visible_cycles,5
mce-diodes,bench_sector_chan_cycles,1024
mce-diodes,bench_sector_chan_cycles_60mhz,1024
mce-diodes,cell_area_um2,679395
mce-diodes,core_area_um2,3.26489e+06
mce-diodes,die_area_um2,3.36552e+06
mce-diodes,excepted_endpoints,12382
mce-diodes,exceptions,12
mce-diodes,hold_slack_ns,0.061027
mce-diodes,max_delays_ns,15
mce-diodes,period_ns,8.333
mce-diodes,power_mw,47.4316
mce-diodes,setup_slack_ns,0.798356
mce-diodes,synth_cells,31009
mce-diodes,timed_endpoints,37740
mce-diodes,wire_length_um,3.14006e+06
mce-function-eco,bench_bubble_sector_chan_cycles,1025
mce-function-eco,bench_commit_contended_cycles,500
mce-function-eco,bench_commit_pair_cycles,6
mce-function-eco,bench_commit_visible_cycles,5
mce-function-eco,bench_sector_chan_cycles,1024
mce-function-eco,bench_sector_chan_cycles_60mhz,1024
mce-function-eco,cell_area_um2,691892
mce-function-eco,core_area_um2,3.26489e+06
mce-function-eco,die_area_um2,3.36552e+06
mce-function-eco,excepted_endpoints,12426
mce-function-eco,exceptions,12
mce-function-eco,hold_slack_ns,0.060571
mce-function-eco,max_delays_ns,15
mce-function-eco,period_ns,8.333
mce-function-eco,power_mw,48.3881
mce-function-eco,setup_slack_ns,0.190749
mce-function-eco,synth_cells,31399
mce-function-eco,timed_endpoints,37872
mce-function-eco,wire_length_um,3.28039e+06
mce-release-1-3,bench_bubble_sector_chan_cycles,1025
mce-release-1-3,bench_commit_contended_cycles,500
mce-release-1-3,bench_commit_pair_cycles,6
mce-release-1-3,bench_commit_visible_cycles,5
mce-release-1-3,bench_sector_chan_cycles,1024
mce-release-1-3,bench_sector_chan_cycles_60mhz,1024
mce-release-1-3,cell_area_um2,691938
mce-release-1-3,core_area_um2,3.26489e+06
mce-release-1-3,die_area_um2,3.36552e+06
mce-release-1-3,excepted_endpoints,12426
mce-release-1-3,exceptions,12
mce-release-1-3,hold_slack_ns,0.060577
mce-release-1-3,max_delays_ns,15
mce-release-1-3,period_ns,8.333
mce-release-1-3,power_mw,48.3887
mce-release-1-3,setup_slack_ns,0.291844
mce-release-1-3,synth_cells,31399
mce-release-1-3,timed_endpoints,37872
mce-release-1-3,wire_length_um,3.28042e+06
mce-release-1-5,bench_bubble_sector_chan_cycles,1025
mce-release-1-5,bench_commit_contended_cycles,500
mce-release-1-5,bench_commit_pair_cycles,6
mce-release-1-5,bench_commit_visible_cycles,5
mce-release-1-5,bench_sector_chan_cycles,1024
mce-release-1-5,bench_sector_chan_cycles_60mhz,1024
mce-release-1-5,cell_area_um2,722599
mce-release-1-5,core_area_um2,3.26489e+06
mce-release-1-5,die_area_um2,3.36552e+06
mce-release-1-5,excepted_endpoints,12426
mce-release-1-5,exceptions,12
mce-release-1-5,hold_slack_ns,0.060488
mce-release-1-5,max_delays_ns,15
mce-release-1-5,period_ns,8.333
mce-release-1-5,power_mw,48.3947
mce-release-1-5,setup_slack_ns,0.291636
mce-release-1-5,synth_cells,31399
mce-release-1-5,timed_endpoints,37872
mce-release-1-5,wire_length_um,3.29647e+06
mce-release-1-6,bench_bubble_sector_chan_cycles,1025
mce-release-1-6,bench_commit_contended_cycles,500
mce-release-1-6,bench_commit_pair_cycles,6
mce-release-1-6,bench_commit_visible_cycles,5
mce-release-1-6,bench_sector_chan_cycles,1024
mce-release-1-6,bench_sector_chan_cycles_60mhz,1024
mce-release-1-6,cell_area_um2,722599
mce-release-1-6,core_area_um2,3.26489e+06
mce-release-1-6,die_area_um2,3.36552e+06
mce-release-1-6,excepted_endpoints,12428
mce-release-1-6,exceptions,12
mce-release-1-6,hold_slack_ns,0.060534
mce-release-1-6,max_delays_ns,15
mce-release-1-6,period_ns,8.333
mce-release-1-6,power_mw,48.4026
mce-release-1-6,setup_slack_ns,0.291728
mce-release-1-6,synth_cells,31620
mce-release-1-6,timed_endpoints,37876
mce-release-1-6,wire_length_um,3.29899e+06
mce-release-1-7,bench_bubble_sector_chan_cycles,1025
mce-release-1-7,bench_commit_contended_cycles,500
mce-release-1-7,bench_commit_pair_cycles,6
mce-release-1-7,bench_commit_visible_cycles,5
mce-release-1-7,bench_sector_chan_cycles,1024
mce-release-1-7,bench_sector_chan_cycles_60mhz,1024
mce-release-1-7,cell_area_um2,716429
mce-release-1-7,core_area_um2,3.26489e+06
mce-release-1-7,die_area_um2,3.36552e+06
mce-release-1-7,excepted_endpoints,12428
mce-release-1-7,exceptions,12
mce-release-1-7,hold_slack_ns,0.070823
mce-release-1-7,max_delays_ns,15
mce-release-1-7,period_ns,8.333
mce-release-1-7,power_mw,33.4871
mce-release-1-7,setup_slack_ns,0.840137
mce-release-1-7,synth_cells,31096
mce-release-1-7,timed_endpoints,37906
mce-release-1-7,wire_length_um,3.13551e+06
mce-release-1-8,bench_bubble_sector_chan_cycles,1025
mce-release-1-8,bench_commit_contended_cycles,500
mce-release-1-8,bench_commit_pair_cycles,6
mce-release-1-8,bench_commit_visible_cycles,5
mce-release-1-8,bench_sector_chan_cycles,1024
mce-release-1-8,bench_sector_chan_cycles_60mhz,1024
mce-release-1-8,cell_area_um2,720847
mce-release-1-8,core_area_um2,3.26489e+06
mce-release-1-8,die_area_um2,3.36552e+06
mce-release-1-8,excepted_endpoints,11086
mce-release-1-8,exceptions,12
mce-release-1-8,hold_slack_ns,0.071187
mce-release-1-8,max_delays_ns,15
mce-release-1-8,period_ns,8.333
mce-release-1-8,power_mw,33.7336
mce-release-1-8,setup_slack_ns,0.565993
mce-release-1-8,synth_cells,31827
mce-release-1-8,timed_endpoints,36593
mce-release-1-8,wire_length_um,3.0344e+06
