name,figure,value
sfs_corr-ne,bench_strobe_latency_cycles,19
sfs_corr-ne,bench_symbols_per_cycle,1
sfs_corr-ne,cell_area_um2,575003
sfs_corr-ne,core_area_um2,1.10934e+06
sfs_corr-ne,die_area_um2,1.12766e+06
sfs_corr-ne,excepted_endpoints,8018
sfs_corr-ne,exceptions,3
sfs_corr-ne,hold_slack_ns,0.124369
sfs_corr-ne,max_delays_ns,4
sfs_corr-ne,period_ns,6.666
sfs_corr-ne,power_mw,88.4014
sfs_corr-ne,setup_slack_ns,0.112305
sfs_corr-ne,synth_cells,29659
sfs_corr-ne,timed_endpoints,24562
sfs_corr-ne,wire_length_um,1.82007e+06
