name,figure,value
yapok_fe,bench_latency_cycles,20
yapok_fe,bench_slot_use_pct,93.72
yapok_fe,cell_area_um2,10633.5
yapok_fe,core_area_um2,39585.6
yapok_fe,die_area_um2,41334.5
yapok_fe,excepted_endpoints,324
yapok_fe,exceptions,9
yapok_fe,hold_slack_ns,0.00987
yapok_fe,max_delays_ns,1.111
yapok_fe,outline_aspect,1.25037
yapok_fe,period_ns,1.111
yapok_fe,power_mw,81.571
yapok_fe,setup_slack_ns,0.13835
yapok_fe,synth_cells,58926
yapok_fe,timed_endpoints,65769
yapok_fe,wire_length_um,767544
yapok_fe_crc,bench_latency_cycles,20
yapok_fe_crc,bench_slot_use_pct,93.12
yapok_fe_crc,cell_area_um2,11418.5
yapok_fe_crc,core_area_um2,39585.6
yapok_fe_crc,die_area_um2,41334.5
yapok_fe_crc,excepted_endpoints,324
yapok_fe_crc,exceptions,9
yapok_fe_crc,hold_slack_ns,0.010711
yapok_fe_crc,max_delays_ns,1.111
yapok_fe_crc,outline_aspect,1.25037
yapok_fe_crc,period_ns,1.111
yapok_fe_crc,power_mw,83.2177
yapok_fe_crc,setup_slack_ns,0.09344
yapok_fe_crc,synth_cells,62561
yapok_fe_crc,timed_endpoints,66957
yapok_fe_crc,wire_length_um,820615
yapok_fe_crc_1ghz,bench_latency_cycles,20
yapok_fe_crc_1ghz,bench_slot_use_pct,93.44
yapok_fe_crc_1ghz,cell_area_um2,11490.5
yapok_fe_crc_1ghz,core_area_um2,39585.6
yapok_fe_crc_1ghz,die_area_um2,41334.5
yapok_fe_crc_1ghz,excepted_endpoints,324
yapok_fe_crc_1ghz,exceptions,9
yapok_fe_crc_1ghz,hold_slack_ns,0.011097
yapok_fe_crc_1ghz,max_delays_ns,1
yapok_fe_crc_1ghz,outline_aspect,1.25037
yapok_fe_crc_1ghz,period_ns,1
yapok_fe_crc_1ghz,power_mw,92.1837
yapok_fe_crc_1ghz,setup_slack_ns,0.0713
yapok_fe_crc_1ghz,synth_cells,63277
yapok_fe_crc_1ghz,timed_endpoints,67437
yapok_fe_crc_1ghz,wire_length_um,825651
yapok_fe_crc_pass,bench_latency_cycles,20
yapok_fe_crc_pass,bench_slot_use_pct,93.72
yapok_fe_crc_pass,cell_area_um2,11392.1
yapok_fe_crc_pass,core_area_um2,39585.6
yapok_fe_crc_pass,die_area_um2,41334.5
yapok_fe_crc_pass,excepted_endpoints,324
yapok_fe_crc_pass,exceptions,9
yapok_fe_crc_pass,hold_slack_ns,0.012681
yapok_fe_crc_pass,max_delays_ns,1.111
yapok_fe_crc_pass,outline_aspect,1.25037
yapok_fe_crc_pass,period_ns,1.111
yapok_fe_crc_pass,power_mw,84.1186
yapok_fe_crc_pass,setup_slack_ns,0.095123
yapok_fe_crc_pass,synth_cells,63302
yapok_fe_crc_pass,timed_endpoints,67441
yapok_fe_crc_pass,wire_length_um,877869
yapok_fe_crc_preset,bench_latency_cycles,20
yapok_fe_crc_preset,bench_slot_use_pct,93.72
yapok_fe_crc_preset,cell_area_um2,11494.5
yapok_fe_crc_preset,core_area_um2,39585.6
yapok_fe_crc_preset,die_area_um2,41334.5
yapok_fe_crc_preset,excepted_endpoints,324
yapok_fe_crc_preset,exceptions,9
yapok_fe_crc_preset,hold_slack_ns,0.011149
yapok_fe_crc_preset,max_delays_ns,1.111
yapok_fe_crc_preset,outline_aspect,1.25037
yapok_fe_crc_preset,period_ns,1.111
yapok_fe_crc_preset,power_mw,83.8671
yapok_fe_crc_preset,setup_slack_ns,0.084799
yapok_fe_crc_preset,synth_cells,63335
yapok_fe_crc_preset,timed_endpoints,67437
yapok_fe_crc_preset,wire_length_um,820731
yapok_fe_crc_rev1,bench_latency_cycles,20
yapok_fe_crc_rev1,bench_slot_use_pct,93.72
yapok_fe_crc_rev1,cell_area_um2,11371.3
yapok_fe_crc_rev1,core_area_um2,39585.6
yapok_fe_crc_rev1,die_area_um2,41334.5
yapok_fe_crc_rev1,excepted_endpoints,324
yapok_fe_crc_rev1,exceptions,9
yapok_fe_crc_rev1,hold_slack_ns,0.012418
yapok_fe_crc_rev1,max_delays_ns,1.111
yapok_fe_crc_rev1,outline_aspect,1.25037
yapok_fe_crc_rev1,period_ns,1.111
yapok_fe_crc_rev1,power_mw,83.8807
yapok_fe_crc_rev1,setup_slack_ns,0.046787
yapok_fe_crc_rev1,synth_cells,63534
yapok_fe_crc_rev1,timed_endpoints,67439
yapok_fe_crc_rev1,wire_length_um,872811
yapok_fe_crc_spares,bench_latency_cycles,20
yapok_fe_crc_spares,bench_slot_use_pct,93.72
yapok_fe_crc_spares,cell_area_um2,11371.3
yapok_fe_crc_spares,core_area_um2,39585.6
yapok_fe_crc_spares,die_area_um2,41334.5
yapok_fe_crc_spares,excepted_endpoints,324
yapok_fe_crc_spares,exceptions,9
yapok_fe_crc_spares,hold_slack_ns,0.012418
yapok_fe_crc_spares,max_delays_ns,1.111
yapok_fe_crc_spares,outline_aspect,1.25037
yapok_fe_crc_spares,period_ns,1.111
yapok_fe_crc_spares,power_mw,83.8717
yapok_fe_crc_spares,setup_slack_ns,0.063494
yapok_fe_crc_spares,synth_cells,63232
yapok_fe_crc_spares,timed_endpoints,67437
yapok_fe_crc_spares,wire_length_um,871861
