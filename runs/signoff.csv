name,figure,value
hdrparse-start,bench_cycles,34413
hdrparse-start,cell_area_um2,361871
hdrparse-start,core_area_um2,783755
hdrparse-start,die_area_um2,850010
hdrparse-start,excepted_endpoints,4
hdrparse-start,exceptions,2
hdrparse-start,hold_slack_ns,0.010504
hdrparse-start,max_delays_ns,7.8
hdrparse-start,period_ns,7.8
hdrparse-start,power_mw,36.7294
hdrparse-start,setup_slack_ns,-0.60924
hdrparse-start,synth_cells,20563
hdrparse-start,timed_endpoints,5838
hdrparse-start,wire_length_um,1.02149e+06
