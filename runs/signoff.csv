name,figure,value
dru,bench_line_cycles,4933
dru,bench_line_slot_bank_cycle,3870
dru,bench_line_slot_follow_chain,4370
dru,bench_line_slot_follow_stretch,3874
dru,bench_line_slot_merge_stretch,4382
dru,bench_row_cycles_bank_cycle,3840
dru,bench_row_cycles_follow_chain,3840
dru,bench_row_cycles_follow_stretch,3840
dru,bench_row_cycles_merge_stretch,3840
dru,cell_area_um2,13247.7
dru,core_area_um2,48872.5
dru,die_area_um2,56142.5
dru,excepted_endpoints,560
dru,exceptions,18
dru,hold_slack_ns,0.009448
dru,max_delays_ns,1
dru,period_ns,1
dru,power_mw,46.8867
dru,setup_slack_ns,0.086554
dru,synth_cells,69102
dru,timed_endpoints,79592
dru,wire_length_um,556266
dru-eco,bench_line_cycles,4933
dru-eco,bench_line_slot_bank_cycle,3870
dru-eco,bench_line_slot_follow_chain,4370
dru-eco,bench_line_slot_follow_stretch,3874
dru-eco,bench_line_slot_merge_stretch,4382
dru-eco,bench_row_cycles_bank_cycle,3840
dru-eco,bench_row_cycles_follow_chain,3840
dru-eco,bench_row_cycles_follow_stretch,3840
dru-eco,bench_row_cycles_merge_stretch,3840
dru-eco,cell_area_um2,13247.7
dru-eco,core_area_um2,48872.5
dru-eco,die_area_um2,56142.5
dru-eco,excepted_endpoints,560
dru-eco,exceptions,18
dru-eco,hold_slack_ns,0.009367
dru-eco,max_delays_ns,1
dru-eco,period_ns,1
dru-eco,power_mw,46.8902
dru-eco,setup_slack_ns,0.086554
dru-eco,synth_cells,68943
dru-eco,timed_endpoints,79592
dru-eco,wire_length_um,564395
