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
dru,cell_area_um2,13287
dru,core_area_um2,48872.5
dru,die_area_um2,56142.5
dru,excepted_endpoints,560
dru,exceptions,17
dru,hold_slack_ns,0.008657
dru,max_delays_ns,1
dru,period_ns,1
dru,power_mw,46.1506
dru,setup_slack_ns,0.135758
dru,synth_cells,69664
dru,timed_endpoints,99356
dru,wire_length_um,561395
