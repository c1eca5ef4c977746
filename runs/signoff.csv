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
