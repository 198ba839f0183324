name,figure,value
cfe,bench_pass_latency,5
cfe,bench_tile_cycles,1055
cfe,cell_area_um2,500689
cfe,core_area_um2,5.98436e+06
cfe,die_area_um2,6.03592e+06
cfe,excepted_endpoints,4350
cfe,exceptions,20
cfe,hold_slack_ns,0.099452
cfe,max_delays_ns,12.5
cfe,period_ns,12.5
cfe,power_mw,128.842
cfe,setup_slack_ns,0.619177
cfe,synth_cells,29635
cfe,timed_endpoints,43088
cfe,wire_length_um,2.84996e+06
cfe-eco,bench_pass_latency,5
cfe-eco,bench_tile_cycles,1055
cfe-eco,cell_area_um2,500689
cfe-eco,core_area_um2,5.98436e+06
cfe-eco,die_area_um2,6.03592e+06
cfe-eco,excepted_endpoints,4350
cfe-eco,exceptions,20
cfe-eco,hold_slack_ns,0.096288
cfe-eco,max_delays_ns,12.5
cfe-eco,period_ns,12.5
cfe-eco,power_mw,129.021
cfe-eco,setup_slack_ns,0.199416
cfe-eco,synth_cells,29574
cfe-eco,timed_endpoints,43144
cfe-eco,wire_length_um,2.88984e+06
