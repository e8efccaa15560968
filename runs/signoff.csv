name,figure,value
dir_bank,bench_cycles,3054
dir_bank,bench_greq_per_s,3.6004
dir_bank,bench_greq_random_per_s,1.9547
dir_bank,bench_window_end_ns,3195.24
dir_bank,bench_window_start_ns,297.748
dir_bank,cell_area_um2,2823.31
dir_bank,core_area_um2,8965.97
dir_bank,die_area_um2,9423.61
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.005682
dir_bank,period_ns,1.111
dir_bank,power_mw,72.1484
dir_bank,setup_slack_ns,0.036167
dir_bank,synth_cells,16717
dir_bank,timed_endpoints,15996
dir_bank,wire_length_um,152337
dir_bank-eco,bench_cycles,3054
dir_bank-eco,bench_greq_per_s,3.6004
dir_bank-eco,bench_greq_random_per_s,1.9547
dir_bank-eco,bench_window_end_ns,3195.24
dir_bank-eco,bench_window_start_ns,297.748
dir_bank-eco,cell_area_um2,2825.01
dir_bank-eco,core_area_um2,8965.97
dir_bank-eco,die_area_um2,9423.61
dir_bank-eco,excepted_endpoints,0
dir_bank-eco,exceptions,2
dir_bank-eco,hold_slack_ns,0.005564
dir_bank-eco,period_ns,1.111
dir_bank-eco,power_mw,72.1534
dir_bank-eco,setup_slack_ns,0.03045
dir_bank-eco,synth_cells,16651
dir_bank-eco,timed_endpoints,15996
dir_bank-eco,wire_length_um,152751
dir_switch,bench_cycles,3054
dir_switch,bench_greq_per_s,3.6004
dir_switch,bench_greq_random_per_s,1.9547
dir_switch,bench_window_end_ns,3195.24
dir_switch,bench_window_start_ns,297.748
dir_switch,cell_area_um2,11147.2
dir_switch,core_area_um2,27695.5
dir_switch,die_area_um2,28578.3
dir_switch,excepted_endpoints,0
dir_switch,exceptions,2
dir_switch,hold_slack_ns,0.002438
dir_switch,period_ns,1.111
dir_switch,power_mw,61.7048
dir_switch,setup_slack_ns,0.011519
dir_switch,synth_cells,39480
dir_switch,timed_endpoints,70954
dir_switch,wire_length_um,1.07937e+06
dir_top,bench_cycles,3054
dir_top,bench_greq_per_s,3.6004
dir_top,bench_greq_random_per_s,1.9547
dir_top,bench_window_end_ns,3195.24
dir_top,bench_window_start_ns,297.748
dir_top,cell_area_um2,2669.04
dir_top,core_area_um2,95317.1
dir_top,die_area_um2,96719.1
dir_top,excepted_endpoints,16
dir_top,exceptions,8
dir_top,hold_slack_ns,-0.009381
dir_top,max_delays_ns,1.111
dir_top,outline_aspect,1.2
dir_top,period_ns,1.111
dir_top,power_mw,305.93
dir_top,setup_slack_ns,-0.007972
dir_top,synth_cells,10242
dir_top,timed_endpoints,23336
dir_top,wire_length_um,502747
