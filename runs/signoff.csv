name,figure,value
cfe,bench_pass_latency,5
cfe,bench_tile_cycles,1055
cfe,cell_area_um2,497577
cfe,core_area_um2,5.98436e+06
cfe,die_area_um2,6.03592e+06
cfe,excepted_endpoints,4350
cfe,exceptions,20
cfe,hold_slack_ns,0.135649
cfe,max_delays_ns,12.5
cfe,period_ns,12.5
cfe,power_mw,129.332
cfe,setup_slack_ns,0.698536
cfe,synth_cells,29606
cfe,timed_endpoints,43220
cfe,wire_length_um,2.80635e+06
