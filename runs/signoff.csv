name,figure,value
mcr,bench_bursts_per_tile,33
mcr,bench_fetch_beats_per_tile,101
mcr,bench_fetch_cycles_per_tile,256
mcr,bench_loop_ns,1.02762e+06
mcr,cell_area_um2,20380.1
mcr,core_area_um2,73688.5
mcr,die_area_um2,76086.6
mcr,excepted_endpoints,330
mcr,exceptions,14
mcr,hold_slack_ns,0.006454
mcr,max_delays_ns,0.714
mcr,period_ns,0.714
mcr,power_mw,285.099
mcr,setup_slack_ns,0.005747
mcr,synth_cells,112820
mcr,timed_endpoints,117274
mcr,wire_length_um,1.12145e+06
mcr_eco,bench_bursts_per_tile,33
mcr_eco,bench_fetch_beats_per_tile,101
mcr_eco,bench_fetch_cycles_per_tile,256
mcr_eco,bench_loop_ns,1.02762e+06
mcr_eco,cell_area_um2,20119.4
mcr_eco,core_area_um2,73688.5
mcr_eco,die_area_um2,76086.6
mcr_eco,excepted_endpoints,326
mcr_eco,exceptions,16
mcr_eco,hold_slack_ns,0.006434
mcr_eco,max_delays_ns,0.714
mcr_eco,period_ns,0.714
mcr_eco,power_mw,284.417
mcr_eco,setup_slack_ns,0.005107
mcr_eco,synth_cells,113417
mcr_eco,timed_endpoints,117202
mcr_eco,wire_length_um,1.14304e+06
