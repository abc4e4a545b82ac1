name,figure,value
dclf,bench_cycles,35797
dclf,bench_cycles_per_position_64x64,12
dclf,bench_cycles_per_position_8x8,1
dclf,cell_area_um2,10659.1
dclf,core_area_um2,41923.2
dclf,die_area_um2,43212.8
dclf,excepted_endpoints,0
dclf,exceptions,2
dclf,hold_slack_ns,0.00182
dclf,period_ns,1
dclf,power_mw,65.4734
dclf,setup_slack_ns,0.011827
dclf,synth_cells,66419
dclf,timed_endpoints,45963
dclf,wire_length_um,425313
