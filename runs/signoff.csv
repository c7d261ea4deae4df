name,figure,value
grf,bench_cycles,486
grf,bench_read_latency_cycles,4
grf,bench_read_ops_per_cycle,12
grf,bench_spill_cycles_96,24
grf,bench_write_ops_per_cycle,8
grf,cell_area_um2,13613.3
grf,core_area_um2,96408.8
grf,die_area_um2,97084.9
grf,excepted_endpoints,900
grf,exceptions,6
grf,hold_slack_ns,0.004084
grf,max_delays_ns,1
grf,period_ns,1.111
grf,power_mw,150.106
grf,setup_slack_ns,-0.257365
grf,synth_cells,64752
grf,timed_endpoints,24074
grf,wire_length_um,1.56602e+06
grf_bank,bench_cycles,486
grf_bank,bench_read_latency_cycles,4
grf_bank,bench_read_ops_per_cycle,12
grf_bank,bench_spill_cycles_96,24
grf_bank,bench_write_ops_per_cycle,8
grf_bank,cell_area_um2,6512.93
grf_bank,core_area_um2,12774.4
grf_bank,die_area_um2,14192.8
grf_bank,excepted_endpoints,0
grf_bank,exceptions,2
grf_bank,hold_slack_ns,0.006844
grf_bank,period_ns,1.111
grf_bank,power_mw,22.4534
grf_bank,setup_slack_ns,0.000829
grf_bank,synth_cells,30251
grf_bank,timed_endpoints,15669
grf_bank,wire_length_um,549247
