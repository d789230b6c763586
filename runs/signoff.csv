name,figure,value
fdi_lane,bench_codeword_cycles,12.7985
fdi_lane,cell_area_um2,5035.04
fdi_lane,core_area_um2,8359.82
fdi_lane,die_area_um2,8573.04
fdi_lane,excepted_endpoints,812
fdi_lane,exceptions,14
fdi_lane,hold_slack_ns,0.004558
fdi_lane,max_delays_ns,0.7
fdi_lane,period_ns,1.2045
fdi_lane,power_mw,19.263
fdi_lane,setup_slack_ns,0.114489
fdi_lane,synth_cells,35248
fdi_lane,timed_endpoints,22545
fdi_lane,wire_length_um,184919
fdi_top,bench_codeword_cycles,12.7985
fdi_top,cell_area_um2,7866.25
fdi_top,core_area_um2,58812
fdi_top,die_area_um2,60325.7
fdi_top,excepted_endpoints,261
fdi_top,exceptions,20
fdi_top,hold_slack_ns,0.004095
fdi_top,max_delays_ns,0.7
fdi_top,period_ns,1
fdi_top,power_mw,245.164
fdi_top,setup_slack_ns,0.022319
fdi_top,synth_cells,37918
fdi_top,timed_endpoints,47835
fdi_top,wire_length_um,532714
