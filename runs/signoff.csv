name,figure,value
sre_tile,bench_cycles,59955
sre_tile,cell_area_um2,2335.96
sre_tile,core_area_um2,4074.82
sre_tile,die_area_um2,4383.8
sre_tile,excepted_endpoints,0
sre_tile,exceptions,2
sre_tile,hold_slack_ns,0.003129
sre_tile,period_ns,0.909
sre_tile,power_mw,8.04225
sre_tile,setup_slack_ns,0.013075
sre_tile,synth_cells,13323
sre_tile,timed_endpoints,9004
sre_tile,wire_length_um,97773
sre_top,bench_cycles,4499
sre_top,bench_pixels_per_cycle,16
sre_top,cell_area_um2,8269
sre_top,core_area_um2,142243
sre_top,die_area_um2,143909
sre_top,excepted_endpoints,8
sre_top,exceptions,6
sre_top,hold_slack_ns,0.006319
sre_top,max_delays_ns,0.5
sre_top,period_ns,0.909
sre_top,power_mw,179.816
sre_top,setup_slack_ns,0.00237
sre_top,synth_cells,34787
sre_top,timed_endpoints,81692
sre_top,wire_length_um,1.49564e+06
