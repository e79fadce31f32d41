name,figure,value
fge_cluster,bench_cycles,22042
fge_cluster,bench_latency_cycles,54
fge_cluster,bench_peak_from_ns,14878.9
fge_cluster,bench_peak_to_ns,17010.1
fge_cluster,bench_shared_brick_cycles_per_atom,20
fge_cluster,bench_three_tile_brick_cycles_per_atom,20
fge_cluster,bench_tile_cycles_per_atom,20
fge_cluster,cell_area_um2,7301.05
fge_cluster,core_area_um2,212614
fge_cluster,die_area_um2,212614
fge_cluster,excepted_endpoints,0
fge_cluster,exceptions,2
fge_cluster,hold_slack_ns,0.004626
fge_cluster,period_ns,0.8889
fge_cluster,power_mw,517.822
fge_cluster,setup_slack_ns,0.000456
fge_cluster,synth_cells,43985
fge_cluster,timed_endpoints,36788
fge_cluster,wire_length_um,607655
fge_tile,bench_cycles,22042
fge_tile,bench_latency_cycles,54
fge_tile,bench_peak_from_ns,14878.9
fge_tile,bench_peak_to_ns,17010.1
fge_tile,bench_shared_brick_cycles_per_atom,20
fge_tile,bench_three_tile_brick_cycles_per_atom,20
fge_tile,bench_tile_cycles_per_atom,20
fge_tile,cell_area_um2,6504.25
fge_tile,core_area_um2,22258.1
fge_tile,die_area_um2,22330.5
fge_tile,excepted_endpoints,0
fge_tile,exceptions,2
fge_tile,hold_slack_ns,0.001449
fge_tile,period_ns,0.8889
fge_tile,power_mw,61.1841
fge_tile,setup_slack_ns,0.014701
fge_tile,synth_cells,44806
fge_tile,timed_endpoints,25049
fge_tile,wire_length_um,287589
