name,figure,value
hdrparse-baseline,cell_area_um2,361871
hdrparse-baseline,core_area_um2,783755
hdrparse-baseline,die_area_um2,850010
hdrparse-baseline,excepted_endpoints,4
hdrparse-baseline,exceptions,2
hdrparse-baseline,hold_slack_ns,0.010692
hdrparse-baseline,max_delays_ns,7.8
hdrparse-baseline,period_ns,7.8
hdrparse-baseline,power_mw,36.7338
hdrparse-baseline,setup_slack_ns,-0.612112
hdrparse-baseline,timed_endpoints,5838
hdrparse-baseline,wire_length_um,1.02149e+06
hdrparse-ceiling1,cell_area_um2,361871
hdrparse-ceiling1,core_area_um2,783755
hdrparse-ceiling1,die_area_um2,850010
hdrparse-ceiling1,excepted_endpoints,4
hdrparse-ceiling1,exceptions,2
hdrparse-ceiling1,hold_slack_ns,0.012186
hdrparse-ceiling1,max_delays_ns,7.8
hdrparse-ceiling1,period_ns,7.8
hdrparse-ceiling1,power_mw,36.7384
hdrparse-ceiling1,setup_slack_ns,-0.61115
hdrparse-ceiling1,timed_endpoints,5838
hdrparse-ceiling1,wire_length_um,1.02149e+06
hdrparse-replay,cell_area_um2,361871
hdrparse-replay,core_area_um2,783755
hdrparse-replay,die_area_um2,850010
hdrparse-replay,excepted_endpoints,4
hdrparse-replay,exceptions,2
hdrparse-replay,hold_slack_ns,0.010504
hdrparse-replay,max_delays_ns,7.8
hdrparse-replay,period_ns,7.8
hdrparse-replay,power_mw,36.7296
hdrparse-replay,setup_slack_ns,-0.60924
hdrparse-replay,timed_endpoints,5838
hdrparse-replay,wire_length_um,1.02149e+06
hdrparse-rerun,cell_area_um2,361871
hdrparse-rerun,core_area_um2,783755
hdrparse-rerun,die_area_um2,850010
hdrparse-rerun,excepted_endpoints,4
hdrparse-rerun,exceptions,2
hdrparse-rerun,hold_slack_ns,0.010504
hdrparse-rerun,max_delays_ns,7.8
hdrparse-rerun,period_ns,7.8
hdrparse-rerun,power_mw,36.7294
hdrparse-rerun,setup_slack_ns,-0.60924
hdrparse-rerun,timed_endpoints,5838
hdrparse-rerun,wire_length_um,1.02149e+06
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
hdrparse-tool,cell_area_um2,361871
hdrparse-tool,core_area_um2,783755
hdrparse-tool,die_area_um2,850010
hdrparse-tool,excepted_endpoints,4
hdrparse-tool,exceptions,2
hdrparse-tool,hold_slack_ns,0.010504
hdrparse-tool,max_delays_ns,7.8
hdrparse-tool,period_ns,7.8
hdrparse-tool,power_mw,36.7296
hdrparse-tool,setup_slack_ns,-0.60924
hdrparse-tool,timed_endpoints,5838
hdrparse-tool,wire_length_um,1.02149e+06
macarray-baseline,cell_area_um2,554348
macarray-baseline,core_area_um2,1.00202e+06
macarray-baseline,die_area_um2,1.07676e+06
macarray-baseline,excepted_endpoints,4
macarray-baseline,exceptions,2
macarray-baseline,hold_slack_ns,0.062544
macarray-baseline,max_delays_ns,7.55
macarray-baseline,period_ns,7.55
macarray-baseline,power_mw,67.5626
macarray-baseline,setup_slack_ns,-0.410892
macarray-baseline,timed_endpoints,4681
macarray-baseline,wire_length_um,1.08017e+06
macarray-eco_start,excepted_endpoints,4
macarray-eco_start,exceptions,2
macarray-eco_start,hold_slack_ns,0.060968
macarray-eco_start,max_delays_ns,7.55
macarray-eco_start,period_ns,7.55
macarray-eco_start,power_mw,67.7409
macarray-eco_start,setup_slack_ns,-0.413203
macarray-eco_start,timed_endpoints,4681
macarray-eco_start,wire_length_um,1.08405e+06
macarray-eco_tool,excepted_endpoints,4
macarray-eco_tool,exceptions,2
macarray-eco_tool,hold_slack_ns,0.060968
macarray-eco_tool,max_delays_ns,7.55
macarray-eco_tool,period_ns,7.55
macarray-eco_tool,power_mw,67.7409
macarray-eco_tool,setup_slack_ns,-0.413203
macarray-eco_tool,timed_endpoints,4681
macarray-eco_tool,wire_length_um,1.08405e+06
macarray-replay,cell_area_um2,554348
macarray-replay,core_area_um2,1.00202e+06
macarray-replay,die_area_um2,1.07676e+06
macarray-replay,excepted_endpoints,4
macarray-replay,exceptions,2
macarray-replay,hold_slack_ns,0.06173
macarray-replay,max_delays_ns,7.55
macarray-replay,period_ns,7.55
macarray-replay,power_mw,67.5514
macarray-replay,setup_slack_ns,-0.411585
macarray-replay,timed_endpoints,4681
macarray-replay,wire_length_um,1.08017e+06
macarray-rerun,cell_area_um2,554348
macarray-rerun,core_area_um2,1.00202e+06
macarray-rerun,die_area_um2,1.07676e+06
macarray-rerun,excepted_endpoints,4
macarray-rerun,exceptions,2
macarray-rerun,hold_slack_ns,0.06173
macarray-rerun,max_delays_ns,7.55
macarray-rerun,period_ns,7.55
macarray-rerun,power_mw,67.5514
macarray-rerun,setup_slack_ns,-0.411585
macarray-rerun,timed_endpoints,4681
macarray-rerun,wire_length_um,1.08017e+06
macarray-start,bench_cycles,7265
macarray-start,cell_area_um2,554348
macarray-start,core_area_um2,1.00202e+06
macarray-start,die_area_um2,1.07676e+06
macarray-start,excepted_endpoints,4
macarray-start,exceptions,2
macarray-start,hold_slack_ns,0.06173
macarray-start,max_delays_ns,7.55
macarray-start,period_ns,7.55
macarray-start,power_mw,67.5514
macarray-start,setup_slack_ns,-0.411585
macarray-start,synth_cells,41273
macarray-start,timed_endpoints,4681
macarray-start,wire_length_um,1.08017e+06
macarray-tool,cell_area_um2,554348
macarray-tool,core_area_um2,1.00202e+06
macarray-tool,die_area_um2,1.07676e+06
macarray-tool,excepted_endpoints,4
macarray-tool,exceptions,2
macarray-tool,hold_slack_ns,0.06173
macarray-tool,max_delays_ns,7.55
macarray-tool,period_ns,7.55
macarray-tool,power_mw,67.5514
macarray-tool,setup_slack_ns,-0.411585
macarray-tool,timed_endpoints,4681
macarray-tool,wire_length_um,1.08017e+06
pktbuf-baseline,cell_area_um2,7921.37
pktbuf-baseline,core_area_um2,19428.4
pktbuf-baseline,die_area_um2,20599
pktbuf-baseline,excepted_endpoints,4628
pktbuf-baseline,exceptions,10
pktbuf-baseline,hold_slack_ns,0.019372
pktbuf-baseline,max_delays_ns,0.9
pktbuf-baseline,period_ns,0.9
pktbuf-baseline,power_mw,63.4503
pktbuf-baseline,setup_slack_ns,-0.078525
pktbuf-baseline,timed_endpoints,13530
pktbuf-baseline,wire_length_um,277153
pktbuf-ceiling1,cell_area_um2,7886.74
pktbuf-ceiling1,core_area_um2,19457.3
pktbuf-ceiling1,die_area_um2,20649.7
pktbuf-ceiling1,excepted_endpoints,4256
pktbuf-ceiling1,exceptions,10
pktbuf-ceiling1,hold_slack_ns,0.019651
pktbuf-ceiling1,max_delays_ns,0.88
pktbuf-ceiling1,period_ns,0.88
pktbuf-ceiling1,power_mw,64.54
pktbuf-ceiling1,setup_slack_ns,-0.084077
pktbuf-ceiling1,timed_endpoints,13651
pktbuf-ceiling1,wire_length_um,264591
pktbuf-replay,cell_area_um2,7921.37
pktbuf-replay,core_area_um2,19428.4
pktbuf-replay,die_area_um2,20599
pktbuf-replay,excepted_endpoints,4628
pktbuf-replay,exceptions,10
pktbuf-replay,hold_slack_ns,0.019296
pktbuf-replay,max_delays_ns,0.9
pktbuf-replay,period_ns,0.9
pktbuf-replay,power_mw,63.4347
pktbuf-replay,setup_slack_ns,-0.078046
pktbuf-replay,timed_endpoints,13530
pktbuf-replay,wire_length_um,277153
pktbuf-rerun,cell_area_um2,7921.37
pktbuf-rerun,core_area_um2,19428.4
pktbuf-rerun,die_area_um2,20599
pktbuf-rerun,excepted_endpoints,4628
pktbuf-rerun,exceptions,10
pktbuf-rerun,hold_slack_ns,0.019296
pktbuf-rerun,max_delays_ns,0.9
pktbuf-rerun,period_ns,0.9
pktbuf-rerun,power_mw,63.4342
pktbuf-rerun,setup_slack_ns,-0.078062
pktbuf-rerun,timed_endpoints,13530
pktbuf-rerun,wire_length_um,277153
pktbuf-start,bench_cycles,3543
pktbuf-start,cell_area_um2,7921.37
pktbuf-start,core_area_um2,19428.4
pktbuf-start,die_area_um2,20599
pktbuf-start,excepted_endpoints,4628
pktbuf-start,exceptions,10
pktbuf-start,hold_slack_ns,0.019296
pktbuf-start,max_delays_ns,0.9
pktbuf-start,period_ns,0.9
pktbuf-start,power_mw,63.4342
pktbuf-start,setup_slack_ns,-0.078062
pktbuf-start,synth_cells,49453
pktbuf-start,timed_endpoints,13530
pktbuf-start,wire_length_um,277153
pktbuf-tool,cell_area_um2,7921.37
pktbuf-tool,core_area_um2,19428.4
pktbuf-tool,die_area_um2,20599
pktbuf-tool,excepted_endpoints,4628
pktbuf-tool,exceptions,10
pktbuf-tool,hold_slack_ns,0.019296
pktbuf-tool,max_delays_ns,0.9
pktbuf-tool,period_ns,0.9
pktbuf-tool,power_mw,63.4347
pktbuf-tool,setup_slack_ns,-0.078046
pktbuf-tool,timed_endpoints,13530
pktbuf-tool,wire_length_um,277153
pktbuf_mini-baseline,excepted_endpoints,778
pktbuf_mini-baseline,exceptions,10
pktbuf_mini-baseline,hold_slack_ns,0.011124
pktbuf_mini-baseline,max_delays_ns,0.88
pktbuf_mini-baseline,period_ns,0.88
pktbuf_mini-baseline,power_mw,11.2695
pktbuf_mini-baseline,setup_slack_ns,0.031863
pktbuf_mini-baseline,timed_endpoints,2817
pktbuf_mini-baseline,wire_length_um,32519.8
pktbuf_mini-start,excepted_endpoints,778
pktbuf_mini-start,exceptions,10
pktbuf_mini-start,hold_slack_ns,0.011074
pktbuf_mini-start,max_delays_ns,0.88
pktbuf_mini-start,period_ns,0.88
pktbuf_mini-start,power_mw,11.2658
pktbuf_mini-start,setup_slack_ns,0.032358
pktbuf_mini-start,timed_endpoints,2817
pktbuf_mini-start,wire_length_um,32519.8
pktbuf_mini-tool,excepted_endpoints,778
pktbuf_mini-tool,exceptions,10
pktbuf_mini-tool,hold_slack_ns,0.011219
pktbuf_mini-tool,max_delays_ns,0.88
pktbuf_mini-tool,period_ns,0.88
pktbuf_mini-tool,power_mw,11.2667
pktbuf_mini-tool,setup_slack_ns,0.032442
pktbuf_mini-tool,timed_endpoints,2817
pktbuf_mini-tool,wire_length_um,32519.8
pktbuf_small-baseline,excepted_endpoints,488
pktbuf_small-baseline,exceptions,10
pktbuf_small-baseline,hold_slack_ns,0.015437
pktbuf_small-baseline,max_delays_ns,0.88
pktbuf_small-baseline,period_ns,0.88
pktbuf_small-baseline,power_mw,8.81005
pktbuf_small-baseline,setup_slack_ns,0.151134
pktbuf_small-baseline,timed_endpoints,1494
pktbuf_small-baseline,wire_length_um,16466.8
pktbuf_small-start,bench_cycles,1216
pktbuf_small-start,cell_area_um2,715.761
pktbuf_small-start,core_area_um2,2977.29
pktbuf_small-start,die_area_um2,3456
pktbuf_small-start,excepted_endpoints,544
pktbuf_small-start,exceptions,10
pktbuf_small-start,hold_slack_ns,0.015886
pktbuf_small-start,max_delays_ns,0.9
pktbuf_small-start,period_ns,0.9
pktbuf_small-start,power_mw,8.72549
pktbuf_small-start,setup_slack_ns,0.07646
pktbuf_small-start,synth_cells,4321
pktbuf_small-start,timed_endpoints,1473
pktbuf_small-start,wire_length_um,17277.2
pktbuf_v2-baseline,cell_area_um2,8606.17
pktbuf_v2-baseline,core_area_um2,19457.3
pktbuf_v2-baseline,die_area_um2,20649.7
pktbuf_v2-baseline,excepted_endpoints,4724
pktbuf_v2-baseline,exceptions,10
pktbuf_v2-baseline,hold_slack_ns,0.018917
pktbuf_v2-baseline,max_delays_ns,0.91
pktbuf_v2-baseline,period_ns,0.91
pktbuf_v2-baseline,power_mw,64.3169
pktbuf_v2-baseline,setup_slack_ns,-0.085624
pktbuf_v2-baseline,timed_endpoints,15022
pktbuf_v2-baseline,wire_length_um,292037
pktbuf_v2-eco_start,excepted_endpoints,4724
pktbuf_v2-eco_start,exceptions,10
pktbuf_v2-eco_start,hold_slack_ns,0.020042
pktbuf_v2-eco_start,max_delays_ns,0.91
pktbuf_v2-eco_start,period_ns,0.91
pktbuf_v2-eco_start,power_mw,64.3115
pktbuf_v2-eco_start,setup_slack_ns,-0.087404
pktbuf_v2-eco_start,timed_endpoints,15022
pktbuf_v2-eco_start,wire_length_um,292139
pktbuf_v2-eco_tool,excepted_endpoints,4724
pktbuf_v2-eco_tool,exceptions,10
pktbuf_v2-eco_tool,hold_slack_ns,0.020042
pktbuf_v2-eco_tool,max_delays_ns,0.91
pktbuf_v2-eco_tool,period_ns,0.91
pktbuf_v2-eco_tool,power_mw,64.3128
pktbuf_v2-eco_tool,setup_slack_ns,-0.087404
pktbuf_v2-eco_tool,timed_endpoints,15022
pktbuf_v2-eco_tool,wire_length_um,292139
pktbuf_v2-replay,cell_area_um2,8606.17
pktbuf_v2-replay,core_area_um2,19457.3
pktbuf_v2-replay,die_area_um2,20649.7
pktbuf_v2-replay,excepted_endpoints,4724
pktbuf_v2-replay,exceptions,10
pktbuf_v2-replay,hold_slack_ns,0.018929
pktbuf_v2-replay,max_delays_ns,0.91
pktbuf_v2-replay,period_ns,0.91
pktbuf_v2-replay,power_mw,64.3021
pktbuf_v2-replay,setup_slack_ns,-0.085325
pktbuf_v2-replay,timed_endpoints,15022
pktbuf_v2-replay,wire_length_um,292037
pktbuf_v2-rerun,cell_area_um2,8606.17
pktbuf_v2-rerun,core_area_um2,19457.3
pktbuf_v2-rerun,die_area_um2,20649.7
pktbuf_v2-rerun,excepted_endpoints,4724
pktbuf_v2-rerun,exceptions,10
pktbuf_v2-rerun,hold_slack_ns,0.01892
pktbuf_v2-rerun,max_delays_ns,0.91
pktbuf_v2-rerun,period_ns,0.91
pktbuf_v2-rerun,power_mw,64.3008
pktbuf_v2-rerun,setup_slack_ns,-0.085325
pktbuf_v2-rerun,timed_endpoints,15022
pktbuf_v2-rerun,wire_length_um,292037
pktbuf_v2-start,bench_cycles,3911
pktbuf_v2-start,cell_area_um2,8606.17
pktbuf_v2-start,core_area_um2,19457.3
pktbuf_v2-start,die_area_um2,20649.7
pktbuf_v2-start,excepted_endpoints,4724
pktbuf_v2-start,exceptions,10
pktbuf_v2-start,hold_slack_ns,0.01892
pktbuf_v2-start,max_delays_ns,0.91
pktbuf_v2-start,period_ns,0.91
pktbuf_v2-start,power_mw,64.3008
pktbuf_v2-start,setup_slack_ns,-0.085325
pktbuf_v2-start,synth_cells,54046
pktbuf_v2-start,timed_endpoints,15022
pktbuf_v2-start,wire_length_um,292037
pktbuf_v2-tool,cell_area_um2,8606.17
pktbuf_v2-tool,core_area_um2,19457.3
pktbuf_v2-tool,die_area_um2,20649.7
pktbuf_v2-tool,excepted_endpoints,4724
pktbuf_v2-tool,exceptions,10
pktbuf_v2-tool,hold_slack_ns,0.018929
pktbuf_v2-tool,max_delays_ns,0.91
pktbuf_v2-tool,period_ns,0.91
pktbuf_v2-tool,power_mw,64.3021
pktbuf_v2-tool,setup_slack_ns,-0.085325
pktbuf_v2-tool,timed_endpoints,15022
pktbuf_v2-tool,wire_length_um,292037
