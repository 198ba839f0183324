name,figure,value
cfe,bench_pass_latency,5
cfe,bench_tile_cycles,1055
cfe,cell_area_um2,497019
cfe,core_area_um2,5.98436e+06
cfe,die_area_um2,6.03592e+06
cfe,excepted_endpoints,4530
cfe,exceptions,20
cfe,hold_slack_ns,0.130974
cfe,max_delays_ns,12.5
cfe,period_ns,12.5
cfe,power_mw,129.58
cfe,setup_slack_ns,0.487137
cfe,synth_cells,29635
cfe,timed_endpoints,43168
cfe,wire_length_um,2.81132e+06
cfe-eco,bench_pass_latency,5
cfe-eco,bench_tile_cycles,1055
cfe-eco,cell_area_um2,497577
cfe-eco,core_area_um2,5.98436e+06
cfe-eco,die_area_um2,6.03592e+06
cfe-eco,excepted_endpoints,4350
cfe-eco,exceptions,20
cfe-eco,hold_slack_ns,0.135164
cfe-eco,max_delays_ns,12.5
cfe-eco,period_ns,12.5
cfe-eco,power_mw,129.394
cfe-eco,setup_slack_ns,0.698153
cfe-eco,synth_cells,29878
cfe-eco,timed_endpoints,43236
cfe-eco,wire_length_um,2.81457e+06
