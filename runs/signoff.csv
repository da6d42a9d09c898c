name,figure,value
ids_tile,bench_cycles,13370
ids_tile,bench_pair_interval,4
ids_tile,cell_area_um2,3953.78
ids_tile,core_area_um2,10526.8
ids_tile,die_area_um2,10974.7
ids_tile,excepted_endpoints,0
ids_tile,exceptions,2
ids_tile,hold_slack_ns,0.013594
ids_tile,period_ns,1
ids_tile,power_mw,38.6029
ids_tile,setup_slack_ns,0.02777
ids_tile,synth_cells,21513
ids_tile,timed_endpoints,18904
ids_tile,wire_length_um,155706
ids_update,bench_cycles,13370
ids_update,bench_pair_interval,4
ids_update,cell_area_um2,3290.59
ids_update,core_area_um2,13776.1
ids_update,die_area_um2,14382.6
ids_update,excepted_endpoints,0
ids_update,exceptions,2
ids_update,hold_slack_ns,0.01418
ids_update,period_ns,1
ids_update,power_mw,23.345
ids_update,setup_slack_ns,0.011245
ids_update,synth_cells,15955
ids_update,timed_endpoints,14600
ids_update,wire_length_um,232891
