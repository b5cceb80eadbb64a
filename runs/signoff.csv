name,figure,value
mocoa_tile,bench_cycles,25921
mocoa_tile,bench_pair_pipelines,4
mocoa_tile,bench_pairs_per_cycle,3.9195
mocoa_tile,cell_area_um2,11861.5
mocoa_tile,core_area_um2,30356.6
mocoa_tile,die_area_um2,31158.6
mocoa_tile,excepted_endpoints,0
mocoa_tile,exceptions,5
mocoa_tile,hold_slack_ns,0.009202
mocoa_tile,period_ns,0.7407
mocoa_tile,power_mw,72.0613
mocoa_tile,setup_slack_ns,0.034015
mocoa_tile,synth_cells,61492
mocoa_tile,timed_endpoints,53187
mocoa_tile,wire_length_um,397553
