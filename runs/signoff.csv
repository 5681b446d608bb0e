name,figure,value
sfs_corr-ne,bench_strobe_latency_cycles,19
sfs_corr-ne,bench_symbols_per_cycle,1
sfs_corr-ne,cell_area_um2,576036
sfs_corr-ne,core_area_um2,1.1058e+06
sfs_corr-ne,die_area_um2,1.12388e+06
sfs_corr-ne,excepted_endpoints,8018
sfs_corr-ne,exceptions,3
sfs_corr-ne,hold_slack_ns,0.128264
sfs_corr-ne,max_delays_ns,4
sfs_corr-ne,period_ns,6.666
sfs_corr-ne,power_mw,81.9386
sfs_corr-ne,setup_slack_ns,0.65308
sfs_corr-ne,synth_cells,29542
sfs_corr-ne,timed_endpoints,24702
sfs_corr-ne,wire_length_um,1.49213e+06
sfs_corr-nw,bench_strobe_latency_cycles,19
sfs_corr-nw,bench_symbols_per_cycle,1
sfs_corr-nw,cell_area_um2,576036
sfs_corr-nw,core_area_um2,1.1058e+06
sfs_corr-nw,die_area_um2,1.12388e+06
sfs_corr-nw,excepted_endpoints,8018
sfs_corr-nw,exceptions,3
sfs_corr-nw,hold_slack_ns,0.128264
sfs_corr-nw,max_delays_ns,4
sfs_corr-nw,period_ns,6.666
sfs_corr-nw,power_mw,81.9386
sfs_corr-nw,setup_slack_ns,0.65308
sfs_corr-nw,synth_cells,29542
sfs_corr-nw,timed_endpoints,24702
sfs_corr-nw,wire_length_um,1.49213e+06
sfs_corr-se,bench_strobe_latency_cycles,19
sfs_corr-se,bench_symbols_per_cycle,1
sfs_corr-se,cell_area_um2,576036
sfs_corr-se,core_area_um2,1.1058e+06
sfs_corr-se,die_area_um2,1.12388e+06
sfs_corr-se,excepted_endpoints,8018
sfs_corr-se,exceptions,3
sfs_corr-se,hold_slack_ns,0.128264
sfs_corr-se,max_delays_ns,4
sfs_corr-se,period_ns,6.666
sfs_corr-se,power_mw,81.9386
sfs_corr-se,setup_slack_ns,0.65308
sfs_corr-se,synth_cells,29542
sfs_corr-se,timed_endpoints,24702
sfs_corr-se,wire_length_um,1.49213e+06
sfs_corr-sw,bench_strobe_latency_cycles,19
sfs_corr-sw,bench_symbols_per_cycle,1
sfs_corr-sw,cell_area_um2,576036
sfs_corr-sw,core_area_um2,1.1058e+06
sfs_corr-sw,die_area_um2,1.12388e+06
sfs_corr-sw,excepted_endpoints,8018
sfs_corr-sw,exceptions,3
sfs_corr-sw,hold_slack_ns,0.128264
sfs_corr-sw,max_delays_ns,4
sfs_corr-sw,period_ns,6.666
sfs_corr-sw,power_mw,81.9386
sfs_corr-sw,setup_slack_ns,0.65308
sfs_corr-sw,synth_cells,29542
sfs_corr-sw,timed_endpoints,24702
sfs_corr-sw,wire_length_um,1.49213e+06
sfs_top,bench_strobe_latency_cycles,19
sfs_top,bench_symbols_per_cycle,1
sfs_top,cell_area_um2,482251
sfs_top,core_area_um2,5.49679e+06
sfs_top,die_area_um2,5.53681e+06
sfs_top,excepted_endpoints,490
sfs_top,exceptions,10
sfs_top,hold_slack_ns,0.104805
sfs_top,max_delays_ns,26.666
sfs_top,period_ns,6.666
sfs_top,power_mw,370.731
sfs_top,setup_slack_ns,0.373211
sfs_top,synth_cells,22116
sfs_top,timed_endpoints,21044
sfs_top,wire_length_um,1.63356e+06
sfs_top_revb,bench_strobe_latency_cycles,19
sfs_top_revb,bench_symbols_per_cycle,1
sfs_top_revb,cell_area_um2,479555
sfs_top_revb,core_area_um2,5.49679e+06
sfs_top_revb,die_area_um2,5.53681e+06
sfs_top_revb,excepted_endpoints,490
sfs_top_revb,exceptions,10
sfs_top_revb,hold_slack_ns,0.085464
sfs_top_revb,max_delays_ns,26.666
sfs_top_revb,period_ns,6.666
sfs_top_revb,power_mw,370.216
sfs_top_revb,setup_slack_ns,0.429103
sfs_top_revb,synth_cells,22008
sfs_top_revb,timed_endpoints,21103
sfs_top_revb,wire_length_um,1.71615e+06
