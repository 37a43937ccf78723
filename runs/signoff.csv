name,figure,value
mottramite_evm,bench_idle_end_ns,6110
mottramite_evm,bench_idle_start_ns,328
mottramite_evm,bench_lanes,4
mottramite_evm,bench_load_end_ns,17700
mottramite_evm,bench_load_start_ns,7172
mottramite_evm,bench_subcarrier_cycles,16
mottramite_evm,cell_area_um2,8121.66
mottramite_evm,core_area_um2,48726.9
mottramite_evm,die_area_um2,50851.4
mottramite_evm,excepted_endpoints,600
mottramite_evm,exceptions,18
mottramite_evm,hold_slack_ns,0.003477
mottramite_evm,max_delays_ns,0.941
mottramite_evm,period_ns,0.941
mottramite_evm,power_mw,186.705
mottramite_evm,setup_slack_ns,0.020621
mottramite_evm,subcarrier_cycle_lanes,64
mottramite_evm,subcarrier_rate_msps,66.4187
mottramite_evm,synth_cells,53989
mottramite_evm,timed_endpoints,27482
mottramite_evm,wire_length_um,411397
mottramite_evm_eco1,bench_idle_end_ns,6110
mottramite_evm_eco1,bench_idle_start_ns,328
mottramite_evm_eco1,bench_lanes,4
mottramite_evm_eco1,bench_load_end_ns,17700
mottramite_evm_eco1,bench_load_start_ns,7172
mottramite_evm_eco1,bench_subcarrier_cycles,16
mottramite_evm_eco1,cell_area_um2,8333.56
mottramite_evm_eco1,core_area_um2,48726.9
mottramite_evm_eco1,die_area_um2,50851.4
mottramite_evm_eco1,excepted_endpoints,600
mottramite_evm_eco1,exceptions,18
mottramite_evm_eco1,hold_slack_ns,0.008347
mottramite_evm_eco1,max_delays_ns,0.941
mottramite_evm_eco1,period_ns,0.941
mottramite_evm_eco1,power_mw,186.615
mottramite_evm_eco1,setup_slack_ns,0.018769
mottramite_evm_eco1,subcarrier_cycle_lanes,64
mottramite_evm_eco1,subcarrier_rate_msps,66.4187
mottramite_evm_eco1,synth_cells,53446
mottramite_evm_eco1,timed_endpoints,27278
mottramite_evm_eco1,wire_length_um,410506
