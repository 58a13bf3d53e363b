name,figure,value
dru,bench_line_cycles,4931
dru,cell_area_um2,9164.64
dru,core_area_um2,37855.9
dru,die_area_um2,49444.4
dru,excepted_endpoints,564
dru,exceptions,18
dru,hold_slack_ns,0.00951
dru,max_delays_ns,1
dru,period_ns,1
dru,power_mw,77.9987
dru,setup_slack_ns,0.113005
dru,synth_cells,50197
dru,timed_endpoints,54582
dru,wire_length_um,456031
