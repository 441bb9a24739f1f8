name,figure,value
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
