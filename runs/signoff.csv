name,figure,value
gsch_engine,bench_cycles_per_100_arrivals,200
gsch_engine,bench_grant_latency_cycles,15
gsch_engine,bench_refill_cycles_per_message,16.07
gsch_engine,cell_area_um2,6008.26
gsch_engine,core_area_um2,17326.7
gsch_engine,die_area_um2,17901.7
gsch_engine,excepted_endpoints,0
gsch_engine,exceptions,2
gsch_engine,hold_slack_ns,0.007212
gsch_engine,period_ns,1.111
gsch_engine,power_mw,32.8614
gsch_engine,setup_slack_ns,0.026656
gsch_engine,synth_cells,31619
gsch_engine,timed_endpoints,31378
gsch_engine,wire_length_um,279994
gsch_engine-eco2,bench_cycles_per_100_arrivals,200
gsch_engine-eco2,bench_grant_latency_cycles,15
gsch_engine-eco2,bench_refill_cycles_per_message,17.21
gsch_engine-eco2,cell_area_um2,5912.67
gsch_engine-eco2,core_area_um2,17326.7
gsch_engine-eco2,die_area_um2,17901.7
gsch_engine-eco2,excepted_endpoints,0
gsch_engine-eco2,exceptions,2
gsch_engine-eco2,hold_slack_ns,0.007212
gsch_engine-eco2,period_ns,1.111
gsch_engine-eco2,power_mw,32.8614
gsch_engine-eco2,setup_slack_ns,0.026656
gsch_engine-eco2,synth_cells,31619
gsch_engine-eco2,timed_endpoints,31378
gsch_engine-eco2,wire_length_um,279994
gsch_engine_1ghz,bench_cycles_per_100_arrivals,200
gsch_engine_1ghz,bench_grant_latency_cycles,15
gsch_engine_1ghz,bench_refill_cycles_per_message,16.07
gsch_engine_1ghz,cell_area_um2,6006.38
gsch_engine_1ghz,core_area_um2,17326.7
gsch_engine_1ghz,die_area_um2,17901.7
gsch_engine_1ghz,excepted_endpoints,0
gsch_engine_1ghz,exceptions,2
gsch_engine_1ghz,hold_slack_ns,0.013172
gsch_engine_1ghz,period_ns,1
gsch_engine_1ghz,power_mw,36.6954
gsch_engine_1ghz,setup_slack_ns,0.06407
gsch_engine_1ghz,synth_cells,31557
gsch_engine_1ghz,timed_endpoints,31378
gsch_engine_1ghz,wire_length_um,286252
gsch_engine_1ghz-eco2,bench_cycles_per_100_arrivals,200
gsch_engine_1ghz-eco2,bench_grant_latency_cycles,15
gsch_engine_1ghz-eco2,bench_refill_cycles_per_message,17.21
gsch_engine_1ghz-eco2,cell_area_um2,6006.38
gsch_engine_1ghz-eco2,core_area_um2,17326.7
gsch_engine_1ghz-eco2,die_area_um2,17901.7
gsch_engine_1ghz-eco2,excepted_endpoints,0
gsch_engine_1ghz-eco2,exceptions,2
gsch_engine_1ghz-eco2,hold_slack_ns,0.013172
gsch_engine_1ghz-eco2,period_ns,1
gsch_engine_1ghz-eco2,power_mw,36.6954
gsch_engine_1ghz-eco2,setup_slack_ns,0.06407
gsch_engine_1ghz-eco2,synth_cells,31557
gsch_engine_1ghz-eco2,timed_endpoints,31378
gsch_engine_1ghz-eco2,wire_length_um,286252
gsch_slice,bench_cycles_per_100_arrivals,200
gsch_slice,bench_grant_latency_cycles,15
gsch_slice,bench_refill_cycles_per_message,16.07
gsch_slice,cell_area_um2,1700.73
gsch_slice,core_area_um2,4716.05
gsch_slice,die_area_um2,5017.91
gsch_slice,excepted_endpoints,0
gsch_slice,exceptions,2
gsch_slice,hold_slack_ns,0.010186
gsch_slice,period_ns,1.111
gsch_slice,power_mw,43.3263
gsch_slice,setup_slack_ns,0.060621
gsch_slice,synth_cells,6456
gsch_slice,timed_endpoints,14322
gsch_slice,wire_length_um,61703.8
gsch_slice-eco2,bench_cycles_per_100_arrivals,200
gsch_slice-eco2,bench_grant_latency_cycles,15
gsch_slice-eco2,bench_refill_cycles_per_message,17.21
gsch_slice-eco2,cell_area_um2,1700.04
gsch_slice-eco2,core_area_um2,4716.05
gsch_slice-eco2,die_area_um2,5017.91
gsch_slice-eco2,excepted_endpoints,0
gsch_slice-eco2,exceptions,2
gsch_slice-eco2,hold_slack_ns,0.010083
gsch_slice-eco2,period_ns,1.111
gsch_slice-eco2,power_mw,43.3428
gsch_slice-eco2,setup_slack_ns,0.064256
gsch_slice-eco2,synth_cells,6456
gsch_slice-eco2,timed_endpoints,14322
gsch_slice-eco2,wire_length_um,61922.2
gsch_slice_1ghz,bench_cycles_per_100_arrivals,200
gsch_slice_1ghz,bench_grant_latency_cycles,15
gsch_slice_1ghz,bench_refill_cycles_per_message,16.07
gsch_slice_1ghz,cell_area_um2,1695.1
gsch_slice_1ghz,core_area_um2,4716.05
gsch_slice_1ghz,die_area_um2,5017.91
gsch_slice_1ghz,excepted_endpoints,0
gsch_slice_1ghz,exceptions,2
gsch_slice_1ghz,hold_slack_ns,0.010564
gsch_slice_1ghz,period_ns,1
gsch_slice_1ghz,power_mw,48.2351
gsch_slice_1ghz,setup_slack_ns,0.124101
gsch_slice_1ghz,synth_cells,6448
gsch_slice_1ghz,timed_endpoints,14322
gsch_slice_1ghz,wire_length_um,61554.3
gsch_slice_1ghz-eco2,bench_cycles_per_100_arrivals,200
gsch_slice_1ghz-eco2,bench_grant_latency_cycles,15
gsch_slice_1ghz-eco2,bench_refill_cycles_per_message,17.21
gsch_slice_1ghz-eco2,cell_area_um2,1695.1
gsch_slice_1ghz-eco2,core_area_um2,4716.05
gsch_slice_1ghz-eco2,die_area_um2,5017.91
gsch_slice_1ghz-eco2,excepted_endpoints,0
gsch_slice_1ghz-eco2,exceptions,2
gsch_slice_1ghz-eco2,hold_slack_ns,0.010564
gsch_slice_1ghz-eco2,period_ns,1
gsch_slice_1ghz-eco2,power_mw,48.2351
gsch_slice_1ghz-eco2,setup_slack_ns,0.124101
gsch_slice_1ghz-eco2,synth_cells,6448
gsch_slice_1ghz-eco2,timed_endpoints,14322
gsch_slice_1ghz-eco2,wire_length_um,61554.3
gsch_top,bench_cycles_per_100_arrivals,200
gsch_top,bench_grant_latency_cycles,15
gsch_top,bench_refill_cycles_per_message,16.07
gsch_top,cell_area_um2,1298.66
gsch_top,core_area_um2,47381.4
gsch_top,die_area_um2,53475.6
gsch_top,excepted_endpoints,4
gsch_top,exceptions,6
gsch_top,hold_slack_ns,0.011154
gsch_top,max_delays_ns,2.222
gsch_top,period_ns,1.111
gsch_top,power_mw,207.445
gsch_top,setup_slack_ns,0.022046
gsch_top,synth_cells,3840
gsch_top,timed_endpoints,9016
gsch_top,wire_length_um,57889.6
gsch_top-eco1,bench_cycles_per_100_arrivals,200
gsch_top-eco1,bench_grant_latency_cycles,15
gsch_top-eco1,bench_refill_cycles_per_message,16.07
gsch_top-eco1,cell_area_um2,1301.56
gsch_top-eco1,core_area_um2,47381.4
gsch_top-eco1,die_area_um2,53475.6
gsch_top-eco1,excepted_endpoints,4
gsch_top-eco1,exceptions,6
gsch_top-eco1,hold_slack_ns,0.011324
gsch_top-eco1,max_delays_ns,2.222
gsch_top-eco1,period_ns,1.111
gsch_top-eco1,power_mw,207.448
gsch_top-eco1,setup_slack_ns,0.02043
gsch_top-eco1,synth_cells,3840
gsch_top-eco1,timed_endpoints,9016
gsch_top-eco1,wire_length_um,58396.2
gsch_top-eco2,bench_cycles_per_100_arrivals,200
gsch_top-eco2,bench_grant_latency_cycles,15
gsch_top-eco2,bench_refill_cycles_per_message,17.21
gsch_top-eco2,cell_area_um2,1303.67
gsch_top-eco2,core_area_um2,47381.4
gsch_top-eco2,die_area_um2,53475.6
gsch_top-eco2,excepted_endpoints,4
gsch_top-eco2,exceptions,6
gsch_top-eco2,hold_slack_ns,0.009572
gsch_top-eco2,max_delays_ns,2.222
gsch_top-eco2,period_ns,1.111
gsch_top-eco2,power_mw,207.478
gsch_top-eco2,setup_slack_ns,0.037983
gsch_top-eco2,synth_cells,3833
gsch_top-eco2,timed_endpoints,9016
gsch_top-eco2,wire_length_um,58603.9
gsch_top-rev2,bench_cycles_per_100_arrivals,200
gsch_top-rev2,bench_grant_latency_cycles,15
gsch_top-rev2,bench_refill_cycles_per_message,16.07
gsch_top-rev2,cell_area_um2,1327.23
gsch_top-rev2,core_area_um2,47075.2
gsch_top-rev2,die_area_um2,48128
gsch_top-rev2,excepted_endpoints,4
gsch_top-rev2,exceptions,6
gsch_top-rev2,hold_slack_ns,0.010318
gsch_top-rev2,max_delays_ns,2.222
gsch_top-rev2,outline_ratio,1.69551
gsch_top-rev2,period_ns,1.111
gsch_top-rev2,power_mw,207.424
gsch_top-rev2,setup_slack_ns,0.046593
gsch_top-rev2,synth_cells,3840
gsch_top-rev2,timed_endpoints,9016
gsch_top-rev2,wire_length_um,58825.7
gsch_top-rev2-eco1,bench_cycles_per_100_arrivals,200
gsch_top-rev2-eco1,bench_grant_latency_cycles,15
gsch_top-rev2-eco1,bench_refill_cycles_per_message,16.07
gsch_top-rev2-eco1,cell_area_um2,1337.9
gsch_top-rev2-eco1,core_area_um2,47075.2
gsch_top-rev2-eco1,die_area_um2,48128
gsch_top-rev2-eco1,excepted_endpoints,4
gsch_top-rev2-eco1,exceptions,6
gsch_top-rev2-eco1,hold_slack_ns,0.010334
gsch_top-rev2-eco1,max_delays_ns,2.222
gsch_top-rev2-eco1,outline_ratio,1.69551
gsch_top-rev2-eco1,period_ns,1.111
gsch_top-rev2-eco1,power_mw,207.426
gsch_top-rev2-eco1,setup_slack_ns,0.034395
gsch_top-rev2-eco1,synth_cells,3840
gsch_top-rev2-eco1,timed_endpoints,9016
gsch_top-rev2-eco1,wire_length_um,59144.4
gsch_top-rev2-eco2,bench_cycles_per_100_arrivals,200
gsch_top-rev2-eco2,bench_grant_latency_cycles,15
gsch_top-rev2-eco2,bench_refill_cycles_per_message,17.21
gsch_top-rev2-eco2,cell_area_um2,1268.18
gsch_top-rev2-eco2,core_area_um2,47075.2
gsch_top-rev2-eco2,die_area_um2,48128
gsch_top-rev2-eco2,excepted_endpoints,4
gsch_top-rev2-eco2,exceptions,6
gsch_top-rev2-eco2,hold_slack_ns,0.010228
gsch_top-rev2-eco2,max_delays_ns,2.222
gsch_top-rev2-eco2,outline_ratio,1.69551
gsch_top-rev2-eco2,period_ns,1.111
gsch_top-rev2-eco2,power_mw,207.428
gsch_top-rev2-eco2,setup_slack_ns,0.031956
gsch_top-rev2-eco2,synth_cells,3833
gsch_top-rev2-eco2,timed_endpoints,9016
gsch_top-rev2-eco2,wire_length_um,56973.7
gsch_top_1ghz,bench_cycles_per_100_arrivals,200
gsch_top_1ghz,bench_grant_latency_cycles,15
gsch_top_1ghz,bench_refill_cycles_per_message,16.07
gsch_top_1ghz,cell_area_um2,1311.05
gsch_top_1ghz,core_area_um2,47381.4
gsch_top_1ghz,die_area_um2,53475.6
gsch_top_1ghz,excepted_endpoints,4
gsch_top_1ghz,exceptions,6
gsch_top_1ghz,hold_slack_ns,0.011117
gsch_top_1ghz,max_delays_ns,2
gsch_top_1ghz,period_ns,1
gsch_top_1ghz,power_mw,231.058
gsch_top_1ghz,setup_slack_ns,0.010398
gsch_top_1ghz,synth_cells,3808
gsch_top_1ghz,timed_endpoints,9016
gsch_top_1ghz,wire_length_um,59182.4
gsch_top_1ghz-eco2,bench_cycles_per_100_arrivals,200
gsch_top_1ghz-eco2,bench_grant_latency_cycles,15
gsch_top_1ghz-eco2,bench_refill_cycles_per_message,17.21
gsch_top_1ghz-eco2,cell_area_um2,1306.53
gsch_top_1ghz-eco2,core_area_um2,47381.4
gsch_top_1ghz-eco2,die_area_um2,53475.6
gsch_top_1ghz-eco2,excepted_endpoints,4
gsch_top_1ghz-eco2,exceptions,6
gsch_top_1ghz-eco2,hold_slack_ns,0.010442
gsch_top_1ghz-eco2,max_delays_ns,2
gsch_top_1ghz-eco2,period_ns,1
gsch_top_1ghz-eco2,power_mw,231.024
gsch_top_1ghz-eco2,setup_slack_ns,0.016003
gsch_top_1ghz-eco2,synth_cells,3809
gsch_top_1ghz-eco2,timed_endpoints,9016
gsch_top_1ghz-eco2,wire_length_um,58502.1
