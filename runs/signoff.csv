name,figure,value
ids_slice,bench_cycles,13370
ids_slice,bench_pair_interval,4
ids_slice,cell_area_um2,2138.45
ids_slice,core_area_um2,69478.5
ids_slice,die_area_um2,70631.4
ids_slice,excepted_endpoints,192
ids_slice,exceptions,14
ids_slice,hold_slack_ns,0.011778
ids_slice,iteration_bound_ratio,0.922069
ids_slice,max_delays_ns,1.5
ids_slice,period_ns,1
ids_slice,power_mw,182.73
ids_slice,setup_slack_ns,0.065444
ids_slice,synth_cells,7894
ids_slice,timed_endpoints,13642
ids_slice,wire_length_um,150128
ids_slice_1100,bench_cycles,13370
ids_slice_1100,bench_pair_interval,4
ids_slice_1100,cell_area_um2,2117.98
ids_slice_1100,core_area_um2,69478.5
ids_slice_1100,die_area_um2,70631.4
ids_slice_1100,excepted_endpoints,192
ids_slice_1100,exceptions,14
ids_slice_1100,hold_slack_ns,0.010982
ids_slice_1100,iteration_bound_ratio,0.922069
ids_slice_1100,max_delays_ns,1.409
ids_slice_1100,period_ns,0.909
ids_slice_1100,power_mw,199.776
ids_slice_1100,setup_slack_ns,0.0517
ids_slice_1100,synth_cells,7907
ids_slice_1100,timed_endpoints,13642
ids_slice_1100,wire_length_um,150420
ids_slice_b1,bench_cycles,13370
ids_slice_b1,bench_pair_interval,4
ids_slice_b1,cell_area_um2,2138.45
ids_slice_b1,core_area_um2,69478.5
ids_slice_b1,die_area_um2,70631.4
ids_slice_b1,excepted_endpoints,192
ids_slice_b1,exceptions,14
ids_slice_b1,hold_slack_ns,0.011778
ids_slice_b1,iteration_bound_ratio,0.922069
ids_slice_b1,max_delays_ns,1.5
ids_slice_b1,period_ns,1
ids_slice_b1,power_mw,182.74
ids_slice_b1,setup_slack_ns,0.065444
ids_slice_b1,synth_cells,7894
ids_slice_b1,timed_endpoints,13642
ids_slice_b1,wire_length_um,150128
ids_slice_compact,aspect,1.22448
ids_slice_compact,bench_cycles,13370
ids_slice_compact,bench_pair_interval,4
ids_slice_compact,cell_area_um2,2077.94
ids_slice_compact,core_area_um2,65825.7
ids_slice_compact,die_area_um2,66944.5
ids_slice_compact,excepted_endpoints,192
ids_slice_compact,exceptions,14
ids_slice_compact,hold_slack_ns,0.005525
ids_slice_compact,iteration_bound_ratio,0.922069
ids_slice_compact,max_delays_ns,1.5
ids_slice_compact,period_ns,1
ids_slice_compact,power_mw,93.0078
ids_slice_compact,setup_slack_ns,0.078569
ids_slice_compact,synth_cells,7894
ids_slice_compact,timed_endpoints,13642
ids_slice_compact,wire_length_um,152054
ids_slice_lp,bench_cycles,13370
ids_slice_lp,bench_pair_interval,4
ids_slice_lp,cell_area_um2,2148.54
ids_slice_lp,core_area_um2,69478.5
ids_slice_lp,die_area_um2,70631.4
ids_slice_lp,excepted_endpoints,192
ids_slice_lp,exceptions,14
ids_slice_lp,hold_slack_ns,0.011981
ids_slice_lp,iteration_bound_ratio,0.922069
ids_slice_lp,max_delays_ns,1.5
ids_slice_lp,period_ns,1
ids_slice_lp,power_mw,93.0958
ids_slice_lp,setup_slack_ns,0.101031
ids_slice_lp,synth_cells,7894
ids_slice_lp,timed_endpoints,13642
ids_slice_lp,wire_length_um,150329
ids_slice_narrow,aspect,1.25451
ids_slice_narrow,bench_cycles,13370
ids_slice_narrow,bench_pair_interval,4
ids_slice_narrow,cell_area_um2,2262.01
ids_slice_narrow,core_area_um2,70695
ids_slice_narrow,die_area_um2,71855.8
ids_slice_narrow,excepted_endpoints,192
ids_slice_narrow,exceptions,14
ids_slice_narrow,hold_slack_ns,0.010065
ids_slice_narrow,iteration_bound_ratio,0.922069
ids_slice_narrow,max_delays_ns,1.5
ids_slice_narrow,period_ns,1
ids_slice_narrow,power_mw,93.2657
ids_slice_narrow,setup_slack_ns,0.046487
ids_slice_narrow,synth_cells,7894
ids_slice_narrow,timed_endpoints,13642
ids_slice_narrow,wire_length_um,153920
ids_tile,bench_cycles,13370
ids_tile,bench_pair_interval,4
ids_tile,cell_area_um2,3960.98
ids_tile,core_area_um2,10526.8
ids_tile,die_area_um2,10974.7
ids_tile,excepted_endpoints,0
ids_tile,exceptions,2
ids_tile,hold_slack_ns,0.013677
ids_tile,period_ns,1
ids_tile,power_mw,38.5042
ids_tile,setup_slack_ns,0.046948
ids_tile,synth_cells,21513
ids_tile,timed_endpoints,18904
ids_tile,wire_length_um,155063
ids_tile_1100,bench_cycles,13370
ids_tile_1100,bench_pair_interval,4
ids_tile_1100,cell_area_um2,4049.7
ids_tile_1100,core_area_um2,10792.7
ids_tile_1100,die_area_um2,11246.2
ids_tile_1100,excepted_endpoints,0
ids_tile_1100,exceptions,2
ids_tile_1100,hold_slack_ns,0.013883
ids_tile_1100,period_ns,0.909
ids_tile_1100,power_mw,42.0194
ids_tile_1100,setup_slack_ns,0.049722
ids_tile_1100,synth_cells,22825
ids_tile_1100,timed_endpoints,18904
ids_tile_1100,wire_length_um,158887
ids_tile_b1,bench_cycles,13370
ids_tile_b1,bench_pair_interval,4
ids_tile_b1,cell_area_um2,3960.98
ids_tile_b1,core_area_um2,10526.8
ids_tile_b1,die_area_um2,10974.7
ids_tile_b1,excepted_endpoints,0
ids_tile_b1,exceptions,2
ids_tile_b1,hold_slack_ns,0.013677
ids_tile_b1,period_ns,1
ids_tile_b1,power_mw,38.5065
ids_tile_b1,setup_slack_ns,0.031136
ids_tile_b1,synth_cells,21493
ids_tile_b1,timed_endpoints,18916
ids_tile_b1,wire_length_um,155463
ids_tile_compact,bench_cycles,13370
ids_tile_compact,bench_pair_interval,4
ids_tile_compact,cell_area_um2,3860.16
ids_tile_compact,core_area_um2,10438.1
ids_tile_compact,die_area_um2,10884.1
ids_tile_compact,excepted_endpoints,0
ids_tile_compact,exceptions,2
ids_tile_compact,hold_slack_ns,0.014086
ids_tile_compact,period_ns,1
ids_tile_compact,power_mw,18.712
ids_tile_compact,setup_slack_ns,0.058175
ids_tile_compact,synth_cells,21605
ids_tile_compact,timed_endpoints,18918
ids_tile_compact,wire_length_um,156706
ids_tile_lp,bench_cycles,13370
ids_tile_lp,bench_pair_interval,4
ids_tile_lp,cell_area_um2,3940.29
ids_tile_lp,core_area_um2,10526.8
ids_tile_lp,die_area_um2,10974.7
ids_tile_lp,excepted_endpoints,0
ids_tile_lp,exceptions,2
ids_tile_lp,hold_slack_ns,0.012606
ids_tile_lp,period_ns,1
ids_tile_lp,power_mw,18.755
ids_tile_lp,setup_slack_ns,0.045929
ids_tile_lp,synth_cells,21605
ids_tile_lp,timed_endpoints,18916
ids_tile_lp,wire_length_um,155308
ids_tile_narrow,bench_cycles,13370
ids_tile_narrow,bench_pair_interval,4
ids_tile_narrow,cell_area_um2,3937.46
ids_tile_narrow,core_area_um2,10585.1
ids_tile_narrow,die_area_um2,11050.7
ids_tile_narrow,excepted_endpoints,0
ids_tile_narrow,exceptions,2
ids_tile_narrow,hold_slack_ns,0.013642
ids_tile_narrow,period_ns,1
ids_tile_narrow,power_mw,18.7702
ids_tile_narrow,setup_slack_ns,0.06412
ids_tile_narrow,synth_cells,21605
ids_tile_narrow,timed_endpoints,18926
ids_tile_narrow,wire_length_um,155887
ids_update,bench_cycles,13370
ids_update,bench_pair_interval,4
ids_update,cell_area_um2,3283.52
ids_update,core_area_um2,13776.1
ids_update,die_area_um2,14382.6
ids_update,excepted_endpoints,0
ids_update,exceptions,2
ids_update,hold_slack_ns,0.003897
ids_update,period_ns,1
ids_update,power_mw,23.3324
ids_update,setup_slack_ns,0.02734
ids_update,synth_cells,15955
ids_update,timed_endpoints,14600
ids_update,wire_length_um,234097
ids_update_1100,bench_cycles,13370
ids_update_1100,bench_pair_interval,4
ids_update_1100,cell_area_um2,3366.67
ids_update_1100,core_area_um2,13776.1
ids_update_1100,die_area_um2,14382.6
ids_update_1100,excepted_endpoints,0
ids_update_1100,exceptions,2
ids_update_1100,hold_slack_ns,0.017509
ids_update_1100,period_ns,0.909
ids_update_1100,power_mw,25.7194
ids_update_1100,setup_slack_ns,0.030938
ids_update_1100,synth_cells,17020
ids_update_1100,timed_endpoints,14600
ids_update_1100,wire_length_um,261756
ids_update_b1,bench_cycles,13370
ids_update_b1,bench_pair_interval,4
ids_update_b1,cell_area_um2,3283.52
ids_update_b1,core_area_um2,13776.1
ids_update_b1,die_area_um2,14382.6
ids_update_b1,excepted_endpoints,0
ids_update_b1,exceptions,2
ids_update_b1,hold_slack_ns,0.003897
ids_update_b1,period_ns,1
ids_update_b1,power_mw,23.3328
ids_update_b1,setup_slack_ns,0.027339
ids_update_b1,synth_cells,15785
ids_update_b1,timed_endpoints,14600
ids_update_b1,wire_length_um,234177
ids_update_compact,bench_cycles,13370
ids_update_compact,bench_pair_interval,4
ids_update_compact,cell_area_um2,3149.57
ids_update_compact,core_area_um2,13590.8
ids_update_compact,die_area_um2,14195.5
ids_update_compact,excepted_endpoints,0
ids_update_compact,exceptions,2
ids_update_compact,hold_slack_ns,0.017589
ids_update_compact,period_ns,1
ids_update_compact,power_mw,12.7083
ids_update_compact,setup_slack_ns,0.028811
ids_update_compact,synth_cells,16374
ids_update_compact,timed_endpoints,14608
ids_update_compact,wire_length_um,244115
ids_update_lp,bench_cycles,13370
ids_update_lp,bench_pair_interval,4
ids_update_lp,cell_area_um2,3345.24
ids_update_lp,core_area_um2,13776.1
ids_update_lp,die_area_um2,14382.6
ids_update_lp,excepted_endpoints,0
ids_update_lp,exceptions,2
ids_update_lp,hold_slack_ns,0.017153
ids_update_lp,period_ns,1
ids_update_lp,power_mw,12.6587
ids_update_lp,setup_slack_ns,0.026648
ids_update_lp,synth_cells,16374
ids_update_lp,timed_endpoints,14608
ids_update_lp,wire_length_um,239960
ids_update_narrow,bench_cycles,13370
ids_update_narrow,bench_pair_interval,4
ids_update_narrow,cell_area_um2,3320.76
ids_update_narrow,core_area_um2,13995.6
ids_update_narrow,die_area_um2,14714.5
ids_update_narrow,excepted_endpoints,0
ids_update_narrow,exceptions,2
ids_update_narrow,hold_slack_ns,0.017673
ids_update_narrow,period_ns,1
ids_update_narrow,power_mw,12.786
ids_update_narrow,setup_slack_ns,0.02875
ids_update_narrow,synth_cells,16374
ids_update_narrow,timed_endpoints,14608
ids_update_narrow,wire_length_um,253098
