name,figure,value
fdi_lane,bench_codeword_cycles,12.7985
fdi_lane,cell_area_um2,4991.96
fdi_lane,core_area_um2,8359.82
fdi_lane,die_area_um2,8573.04
fdi_lane,excepted_endpoints,812
fdi_lane,exceptions,14
fdi_lane,hold_slack_ns,0.002382
fdi_lane,max_delays_ns,0.7
fdi_lane,period_ns,1.2045
fdi_lane,power_mw,19.1311
fdi_lane,setup_slack_ns,0.060058
fdi_lane,synth_cells,35042
fdi_lane,timed_endpoints,22549
fdi_lane,wire_length_um,184506
fdi_top,bench_codeword_cycles,12.7985
fdi_top,cell_area_um2,7265.61
fdi_top,core_area_um2,58812
fdi_top,die_area_um2,60325.7
fdi_top,excepted_endpoints,261
fdi_top,exceptions,20
fdi_top,hold_slack_ns,0.005732
fdi_top,max_delays_ns,0.7
fdi_top,period_ns,1
fdi_top,power_mw,240.232
fdi_top,setup_slack_ns,0.018446
fdi_top,synth_cells,37831
fdi_top,timed_endpoints,47835
fdi_top,wire_length_um,523291
