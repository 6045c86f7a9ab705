name,figure,value
iau,bench_alu_lanes,8
iau,bench_atomics_per_cycle,8
iau,bench_hit_latency_cycles,9
iau,bench_idle_end_ns,2993.4
iau,bench_idle_start_ns,293.4
iau,bench_steady_end_ns,1677.6
iau,bench_steady_start_ns,756
iau,cell_area_um2,23852.5
iau,core_area_um2,101547
iau,die_area_um2,105088
iau,excepted_endpoints,220
iau,exceptions,14
iau,hold_slack_ns,0.006366
iau,lane_throughput,1
iau,max_delays_ns,0.9
iau,period_ns,0.9
iau,power_mw,197.767
iau,setup_slack_ns,0.001605
iau,synth_cells,125526
iau,timed_endpoints,126132
iau,wire_length_um,2.68662e+06
