name,figure,value
sqrd_engine,bench_decompositions_per_us,275
sqrd_engine,bench_lanes,2
sqrd_engine,bench_latency_cycles,117
sqrd_engine,bench_tone_cycles,32
sqrd_engine,bench_tone_cycles_block8,32
sqrd_engine,cell_area_um2,5568.71
sqrd_engine,core_area_um2,16185.9
sqrd_engine,die_area_um2,16848.4
sqrd_engine,excepted_endpoints,0
sqrd_engine,exceptions,1
sqrd_engine,hold_slack_ns,0.012693
sqrd_engine,period_ns,0.909
sqrd_engine,power_mw,43.5691
sqrd_engine,setup_slack_ns,0.025529
sqrd_engine,synth_cells,33896
sqrd_engine,timed_endpoints,29755
sqrd_engine,wire_length_um,230670
sqrd_engine_1_2,bench_decompositions_per_us,275
sqrd_engine_1_2,bench_lanes,2
sqrd_engine_1_2,bench_latency_cycles,141
sqrd_engine_1_2,bench_tone_cycles,32
sqrd_engine_1_2,bench_tone_cycles_block8,32
sqrd_engine_1_2,cell_area_um2,6300.24
sqrd_engine_1_2,core_area_um2,16185.9
sqrd_engine_1_2,die_area_um2,16848.4
sqrd_engine_1_2,excepted_endpoints,0
sqrd_engine_1_2,exceptions,1
sqrd_engine_1_2,hold_slack_ns,0.013772
sqrd_engine_1_2,period_ns,0.909
sqrd_engine_1_2,power_mw,45.2148
sqrd_engine_1_2,setup_slack_ns,0.019907
sqrd_engine_1_2,synth_cells,37654
sqrd_engine_1_2,timed_endpoints,33862
sqrd_engine_1_2,wire_length_um,254929
sqrd_engine_1_3,bench_decompositions_per_us,275
sqrd_engine_1_3,bench_lanes,2
sqrd_engine_1_3,bench_latency_cycles,141
sqrd_engine_1_3,bench_tone_cycles,32
sqrd_engine_1_3,bench_tone_cycles_block8,32
sqrd_engine_1_3,cell_area_um2,5689.01
sqrd_engine_1_3,core_area_um2,16185.9
sqrd_engine_1_3,die_area_um2,16848.4
sqrd_engine_1_3,excepted_endpoints,0
sqrd_engine_1_3,exceptions,1
sqrd_engine_1_3,hold_slack_ns,0.002851
sqrd_engine_1_3,period_ns,0.909
sqrd_engine_1_3,power_mw,41.6629
sqrd_engine_1_3,setup_slack_ns,0.026992
sqrd_engine_1_3,synth_cells,33856
sqrd_engine_1_3,timed_endpoints,34139
sqrd_engine_1_3,wire_length_um,236087
sqrd_engine_1_4,bench_decompositions_per_us,275
sqrd_engine_1_4,bench_lanes,2
sqrd_engine_1_4,bench_latency_cycles,141
sqrd_engine_1_4,bench_tone_cycles,32
sqrd_engine_1_4,bench_tone_cycles_block8,32
sqrd_engine_1_4,cell_area_um2,5689.01
sqrd_engine_1_4,core_area_um2,16185.9
sqrd_engine_1_4,die_area_um2,16848.4
sqrd_engine_1_4,excepted_endpoints,0
sqrd_engine_1_4,exceptions,1
sqrd_engine_1_4,hold_slack_ns,0.002851
sqrd_engine_1_4,period_ns,0.909
sqrd_engine_1_4,power_mw,41.6629
sqrd_engine_1_4,setup_slack_ns,0.026992
sqrd_engine_1_4,synth_cells,33856
sqrd_engine_1_4,timed_endpoints,34139
sqrd_engine_1_4,wire_length_um,236087
sqrd_engine_eco,bench_decompositions_per_us,275
sqrd_engine_eco,bench_lanes,2
sqrd_engine_eco,bench_latency_cycles,141
sqrd_engine_eco,bench_tone_cycles,32
sqrd_engine_eco,bench_tone_cycles_block8,32
sqrd_engine_eco,cell_area_um2,6295.83
sqrd_engine_eco,core_area_um2,16185.9
sqrd_engine_eco,die_area_um2,16848.4
sqrd_engine_eco,excepted_endpoints,0
sqrd_engine_eco,exceptions,1
sqrd_engine_eco,hold_slack_ns,0.013772
sqrd_engine_eco,period_ns,0.909
sqrd_engine_eco,power_mw,45.2045
sqrd_engine_eco,setup_slack_ns,0.019898
sqrd_engine_eco,synth_cells,37281
sqrd_engine_eco,timed_endpoints,33857
sqrd_engine_eco,wire_length_um,254568
sqrd_top,bench_decompositions_per_us,275
sqrd_top,bench_lanes,2
sqrd_top,bench_latency_cycles,117
sqrd_top,bench_tone_cycles,32
sqrd_top,bench_tone_cycles_block8,32
sqrd_top,cell_area_um2,3471.76
sqrd_top,core_area_um2,168496
sqrd_top,die_area_um2,170400
sqrd_top,excepted_endpoints,12196
sqrd_top,exceptions,27
sqrd_top,hold_slack_ns,0.008476
sqrd_top,max_delays_ns,0.909
sqrd_top,period_ns,0.909
sqrd_top,power_mw,356.224
sqrd_top,setup_slack_ns,0.055703
sqrd_top,synth_cells,13416
sqrd_top,timed_endpoints,31994
sqrd_top,tone_lane_cycles,64
sqrd_top,wire_length_um,306820
sqrd_top_1_2,bench_decompositions_per_us,275
sqrd_top_1_2,bench_lanes,2
sqrd_top_1_2,bench_latency_cycles,141
sqrd_top_1_2,bench_tone_cycles,32
sqrd_top_1_2,bench_tone_cycles_block8,32
sqrd_top_1_2,cell_area_um2,3471.76
sqrd_top_1_2,core_area_um2,168496
sqrd_top_1_2,die_area_um2,170400
sqrd_top_1_2,excepted_endpoints,12196
sqrd_top_1_2,exceptions,27
sqrd_top_1_2,hold_slack_ns,0.008476
sqrd_top_1_2,max_delays_ns,0.909
sqrd_top_1_2,period_ns,0.909
sqrd_top_1_2,power_mw,369.267
sqrd_top_1_2,setup_slack_ns,0.055703
sqrd_top_1_2,synth_cells,13416
sqrd_top_1_2,timed_endpoints,31994
sqrd_top_1_2,tone_lane_cycles,64
sqrd_top_1_2,wire_length_um,306820
sqrd_top_1_3,bench_decompositions_per_us,275
sqrd_top_1_3,bench_lanes,2
sqrd_top_1_3,bench_latency_cycles,141
sqrd_top_1_3,bench_tone_cycles,32
sqrd_top_1_3,bench_tone_cycles_block8,32
sqrd_top_1_3,cell_area_um2,3471.76
sqrd_top_1_3,core_area_um2,168496
sqrd_top_1_3,die_area_um2,170400
sqrd_top_1_3,excepted_endpoints,12196
sqrd_top_1_3,exceptions,27
sqrd_top_1_3,hold_slack_ns,0.008476
sqrd_top_1_3,max_delays_ns,0.909
sqrd_top_1_3,period_ns,0.909
sqrd_top_1_3,power_mw,342.481
sqrd_top_1_3,setup_slack_ns,0.055703
sqrd_top_1_3,synth_cells,13416
sqrd_top_1_3,timed_endpoints,31994
sqrd_top_1_3,tone_lane_cycles,64
sqrd_top_1_3,wire_length_um,306820
sqrd_top_1_4,bench_decompositions_per_us,275
sqrd_top_1_4,bench_lanes,2
sqrd_top_1_4,bench_latency_cycles,141
sqrd_top_1_4,bench_tone_cycles,32
sqrd_top_1_4,bench_tone_cycles_block8,32
sqrd_top_1_4,cell_area_um2,3475.48
sqrd_top_1_4,core_area_um2,168496
sqrd_top_1_4,die_area_um2,170400
sqrd_top_1_4,excepted_endpoints,12196
sqrd_top_1_4,exceptions,27
sqrd_top_1_4,hold_slack_ns,0.008509
sqrd_top_1_4,max_delays_ns,0.909
sqrd_top_1_4,period_ns,0.909
sqrd_top_1_4,power_mw,340.84
sqrd_top_1_4,setup_slack_ns,0.056591
sqrd_top_1_4,synth_cells,13418
sqrd_top_1_4,timed_endpoints,32054
sqrd_top_1_4,tone_lane_cycles,64
sqrd_top_1_4,wire_length_um,314780
sqrd_top_eco,bench_decompositions_per_us,275
sqrd_top_eco,bench_lanes,2
sqrd_top_eco,bench_latency_cycles,141
sqrd_top_eco,bench_tone_cycles,32
sqrd_top_eco,bench_tone_cycles_block8,32
sqrd_top_eco,cell_area_um2,3471.76
sqrd_top_eco,core_area_um2,168496
sqrd_top_eco,die_area_um2,170400
sqrd_top_eco,excepted_endpoints,12196
sqrd_top_eco,exceptions,27
sqrd_top_eco,hold_slack_ns,0.008476
sqrd_top_eco,max_delays_ns,0.909
sqrd_top_eco,period_ns,0.909
sqrd_top_eco,power_mw,369.187
sqrd_top_eco,setup_slack_ns,0.055703
sqrd_top_eco,synth_cells,13416
sqrd_top_eco,timed_endpoints,31994
sqrd_top_eco,tone_lane_cycles,64
sqrd_top_eco,wire_length_um,306820
