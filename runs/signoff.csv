name,figure,value
dclf,bench_cycles,35797
dclf,bench_cycles_per_position_64x64,12
dclf,bench_cycles_per_position_8x8,1
dclf,cell_area_um2,10245.5
dclf,core_area_um2,41923.2
dclf,die_area_um2,43212.8
dclf,excepted_endpoints,0
dclf,exceptions,2
dclf,hold_slack_ns,0.007079
dclf,period_ns,1.25
dclf,power_mw,58.4504
dclf,setup_slack_ns,0.033626
dclf,synth_cells,64462
dclf,timed_endpoints,45911
dclf,wire_length_um,416588
