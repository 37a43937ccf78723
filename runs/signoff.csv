name,figure,value
mottramite_evm,bench_idle_end_ns,6110
mottramite_evm,bench_idle_start_ns,328
mottramite_evm,bench_lanes,4
mottramite_evm,bench_load_end_ns,17700
mottramite_evm,bench_load_start_ns,7172
mottramite_evm,bench_subcarrier_cycles,16
mottramite_evm,cell_area_um2,8316.21
mottramite_evm,core_area_um2,48726.9
mottramite_evm,die_area_um2,50851.4
mottramite_evm,excepted_endpoints,584
mottramite_evm,exceptions,18
mottramite_evm,hold_slack_ns,0.010046
mottramite_evm,max_delays_ns,0.941
mottramite_evm,period_ns,0.941
mottramite_evm,power_mw,186.582
mottramite_evm,setup_slack_ns,0.022233
mottramite_evm,subcarrier_cycle_lanes,64
mottramite_evm,subcarrier_rate_msps,66.4187
mottramite_evm,synth_cells,53033
mottramite_evm,timed_endpoints,27178
mottramite_evm,wire_length_um,409482
