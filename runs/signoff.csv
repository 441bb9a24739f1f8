name,figure,value
srs_chest,bench_port_cycles,25515
srs_chest,cell_area_um2,9908.63
srs_chest,core_area_um2,90303.4
srs_chest,die_area_um2,91486.6
srs_chest,excepted_endpoints,1010
srs_chest,exceptions,12
srs_chest,hold_slack_ns,0.002176
srs_chest,max_delays_ns,16.104
srs_chest,period_ns,0.904
srs_chest,power_mw,221.998
srs_chest,setup_slack_ns,0.010049
srs_chest,synth_cells,50886
srs_chest,timed_endpoints,45957
srs_chest,wire_length_um,918063
srs_tile,cell_area_um2,4390.15
srs_tile,core_area_um2,6673.67
srs_tile,die_area_um2,6995.6
srs_tile,excepted_endpoints,0
srs_tile,exceptions,4
srs_tile,hold_slack_ns,0.007776
srs_tile,period_ns,0.904
srs_tile,power_mw,12.1901
srs_tile,setup_slack_ns,0.027939
srs_tile,synth_cells,27745
srs_tile,timed_endpoints,17256
srs_tile,wire_length_um,121062
