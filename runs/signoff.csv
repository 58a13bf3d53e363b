name,figure,value
dru,bench_line_cycles,4952
dru,bench_line_slot_bank_cycle,4840
dru,bench_line_slot_follow_stretch,3890
dru,bench_line_slot_merge_stretch,4894
dru,bench_row_cycles_bank_cycle,4812
dru,bench_row_cycles_follow_stretch,3856
dru,bench_row_cycles_merge_stretch,3840
dru,cell_area_um2,10912.5
dru,core_area_um2,37855.9
dru,die_area_um2,49444.4
dru,excepted_endpoints,560
dru,exceptions,18
dru,hold_slack_ns,0.008293
dru,max_delays_ns,1
dru,period_ns,1
dru,power_mw,78.988
dru,setup_slack_ns,0.124501
dru,synth_cells,58973
dru,timed_endpoints,65724
dru,wire_length_um,510025
