name,figure,value
dru,bench_line_cycles,4931
dru,cell_area_um2,9157.89
dru,core_area_um2,37855.9
dru,die_area_um2,49444.4
dru,excepted_endpoints,560
dru,exceptions,18
dru,hold_slack_ns,0.007524
dru,max_delays_ns,1
dru,period_ns,1
dru,power_mw,77.7189
dru,setup_slack_ns,0.077877
dru,synth_cells,50611
dru,timed_endpoints,54612
dru,wire_length_um,441350
