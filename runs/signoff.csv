name,figure,value
jauja_bc,bench_batch_clocks,1462
jauja_bc,bench_power_from_ns,19462
jauja_bc,bench_power_to_ns,33176
jauja_bc,cell_area_um2,10524.3
jauja_bc,core_area_um2,28699
jauja_bc,die_area_um2,30203.2
jauja_bc,excepted_endpoints,556
jauja_bc,exceptions,13
jauja_bc,hold_slack_ns,0.000982
jauja_bc,max_delays_ns,0.938
jauja_bc,period_ns,0.938
jauja_bc,power_mw,50.3815
jauja_bc,setup_slack_ns,0.010033
jauja_bc,synth_cells,78208
jauja_bc,timed_endpoints,43681
jauja_bc,wire_length_um,418047
