name,figure,value
rfu_bank,bench_descriptors_per_cycle,1
rfu_bank,bench_latency_cycles,16
rfu_bank,bench_latency_spread_cycles,0
rfu_bank,bench_lookups_per_cycle,4
rfu_bank,cell_area_um2,2785.8
rfu_bank,core_area_um2,7646.04
rfu_bank,die_area_um2,8037.6
rfu_bank,excepted_endpoints,0
rfu_bank,exceptions,2
rfu_bank,hold_slack_ns,0.009774
rfu_bank,period_ns,1
rfu_bank,power_mw,50.9642
rfu_bank,setup_slack_ns,0.032547
rfu_bank,synth_cells,17491
rfu_bank,timed_endpoints,14966
rfu_bank,wire_length_um,100927
rfu_bank_1100mhz,bench_descriptors_per_cycle,1
rfu_bank_1100mhz,bench_latency_cycles,16
rfu_bank_1100mhz,bench_latency_spread_cycles,0
rfu_bank_1100mhz,bench_lookups_per_cycle,4
rfu_bank_1100mhz,cell_area_um2,2815.59
rfu_bank_1100mhz,core_area_um2,7646.04
rfu_bank_1100mhz,die_area_um2,8037.6
rfu_bank_1100mhz,excepted_endpoints,0
rfu_bank_1100mhz,exceptions,1
rfu_bank_1100mhz,hold_slack_ns,0.010578
rfu_bank_1100mhz,period_ns,0.909
rfu_bank_1100mhz,power_mw,56.0692
rfu_bank_1100mhz,setup_slack_ns,0.061191
rfu_bank_1100mhz,synth_cells,16855
rfu_bank_1100mhz,timed_endpoints,18480
rfu_bank_1100mhz,wire_length_um,102815
rfu_bank_1100mhz_hold_recovery,bench_descriptors_per_cycle,1
rfu_bank_1100mhz_hold_recovery,bench_latency_cycles,16
rfu_bank_1100mhz_hold_recovery,bench_latency_spread_cycles,0
rfu_bank_1100mhz_hold_recovery,bench_lookups_per_cycle,4
rfu_bank_1100mhz_hold_recovery,cell_area_um2,2781.62
rfu_bank_1100mhz_hold_recovery,core_area_um2,7646.04
rfu_bank_1100mhz_hold_recovery,die_area_um2,8037.6
rfu_bank_1100mhz_hold_recovery,excepted_endpoints,0
rfu_bank_1100mhz_hold_recovery,exceptions,1
rfu_bank_1100mhz_hold_recovery,hold_slack_ns,0.010272
rfu_bank_1100mhz_hold_recovery,period_ns,0.909
rfu_bank_1100mhz_hold_recovery,power_mw,34.5091
rfu_bank_1100mhz_hold_recovery,setup_slack_ns,0.029804
rfu_bank_1100mhz_hold_recovery,synth_cells,16847
rfu_bank_1100mhz_hold_recovery,timed_endpoints,18507
rfu_bank_1100mhz_hold_recovery,wire_length_um,107160
rfu_bank_1100mhz_sram_gating,bench_descriptors_per_cycle,1
rfu_bank_1100mhz_sram_gating,bench_latency_cycles,16
rfu_bank_1100mhz_sram_gating,bench_latency_spread_cycles,0
rfu_bank_1100mhz_sram_gating,bench_lookups_per_cycle,4
rfu_bank_1100mhz_sram_gating,cell_area_um2,2832.38
rfu_bank_1100mhz_sram_gating,core_area_um2,7646.04
rfu_bank_1100mhz_sram_gating,die_area_um2,8037.6
rfu_bank_1100mhz_sram_gating,excepted_endpoints,0
rfu_bank_1100mhz_sram_gating,exceptions,1
rfu_bank_1100mhz_sram_gating,hold_slack_ns,0.010667
rfu_bank_1100mhz_sram_gating,period_ns,0.909
rfu_bank_1100mhz_sram_gating,power_mw,34.543
rfu_bank_1100mhz_sram_gating,setup_slack_ns,0.050624
rfu_bank_1100mhz_sram_gating,synth_cells,16847
rfu_bank_1100mhz_sram_gating,timed_endpoints,18507
rfu_bank_1100mhz_sram_gating,wire_length_um,105865
rfu_bank_error_index,bench_descriptors_per_cycle,1
rfu_bank_error_index,bench_latency_cycles,16
rfu_bank_error_index,bench_latency_spread_cycles,0
rfu_bank_error_index,bench_lookups_per_cycle,4
rfu_bank_error_index,cell_area_um2,2794.48
rfu_bank_error_index,core_area_um2,7646.04
rfu_bank_error_index,die_area_um2,8037.6
rfu_bank_error_index,excepted_endpoints,0
rfu_bank_error_index,exceptions,2
rfu_bank_error_index,hold_slack_ns,0.009791
rfu_bank_error_index,period_ns,1
rfu_bank_error_index,power_mw,50.9867
rfu_bank_error_index,setup_slack_ns,0.032539
rfu_bank_error_index,synth_cells,17517
rfu_bank_error_index,timed_endpoints,15014
rfu_bank_error_index,wire_length_um,101600
rfu_bank_error_source,bench_descriptors_per_cycle,1
rfu_bank_error_source,bench_latency_cycles,16
rfu_bank_error_source,bench_latency_spread_cycles,0
rfu_bank_error_source,bench_lookups_per_cycle,4
rfu_bank_error_source,cell_area_um2,2850.29
rfu_bank_error_source,core_area_um2,7646.04
rfu_bank_error_source,die_area_um2,8037.6
rfu_bank_error_source,excepted_endpoints,0
rfu_bank_error_source,exceptions,2
rfu_bank_error_source,hold_slack_ns,0.009794
rfu_bank_error_source,period_ns,1
rfu_bank_error_source,power_mw,50.9891
rfu_bank_error_source,setup_slack_ns,0.032568
rfu_bank_error_source,synth_cells,17356
rfu_bank_error_source,timed_endpoints,15018
rfu_bank_error_source,wire_length_um,102083
rfu_bank_hold_recovery,bench_descriptors_per_cycle,1
rfu_bank_hold_recovery,bench_latency_cycles,16
rfu_bank_hold_recovery,bench_latency_spread_cycles,0
rfu_bank_hold_recovery,bench_lookups_per_cycle,4
rfu_bank_hold_recovery,cell_area_um2,2796.68
rfu_bank_hold_recovery,core_area_um2,7646.04
rfu_bank_hold_recovery,die_area_um2,8037.6
rfu_bank_hold_recovery,excepted_endpoints,0
rfu_bank_hold_recovery,exceptions,1
rfu_bank_hold_recovery,hold_slack_ns,0.013346
rfu_bank_hold_recovery,period_ns,1
rfu_bank_hold_recovery,power_mw,31.4071
rfu_bank_hold_recovery,setup_slack_ns,0.080199
rfu_bank_hold_recovery,synth_cells,17172
rfu_bank_hold_recovery,timed_endpoints,18507
rfu_bank_hold_recovery,wire_length_um,105044
rfu_bank_spare_cells,bench_descriptors_per_cycle,1
rfu_bank_spare_cells,bench_latency_cycles,16
rfu_bank_spare_cells,bench_latency_spread_cycles,0
rfu_bank_spare_cells,bench_lookups_per_cycle,4
rfu_bank_spare_cells,cell_area_um2,2850.29
rfu_bank_spare_cells,core_area_um2,7646.04
rfu_bank_spare_cells,die_area_um2,8037.6
rfu_bank_spare_cells,excepted_endpoints,0
rfu_bank_spare_cells,exceptions,2
rfu_bank_spare_cells,hold_slack_ns,0.009794
rfu_bank_spare_cells,period_ns,1
rfu_bank_spare_cells,power_mw,50.9871
rfu_bank_spare_cells,setup_slack_ns,0.032565
rfu_bank_spare_cells,synth_cells,17517
rfu_bank_spare_cells,timed_endpoints,15014
rfu_bank_spare_cells,wire_length_um,102016
rfu_bank_sram_gating,bench_descriptors_per_cycle,1
rfu_bank_sram_gating,bench_latency_cycles,16
rfu_bank_sram_gating,bench_latency_spread_cycles,0
rfu_bank_sram_gating,bench_lookups_per_cycle,4
rfu_bank_sram_gating,cell_area_um2,2849.28
rfu_bank_sram_gating,core_area_um2,7646.04
rfu_bank_sram_gating,die_area_um2,8037.6
rfu_bank_sram_gating,excepted_endpoints,0
rfu_bank_sram_gating,exceptions,1
rfu_bank_sram_gating,hold_slack_ns,0.011557
rfu_bank_sram_gating,period_ns,1
rfu_bank_sram_gating,power_mw,31.4867
rfu_bank_sram_gating,setup_slack_ns,0.096591
rfu_bank_sram_gating,synth_cells,17172
rfu_bank_sram_gating,timed_endpoints,18507
rfu_bank_sram_gating,wire_length_um,101803
rfu_frontend,bench_descriptors_per_cycle,1
rfu_frontend,bench_latency_cycles,16
rfu_frontend,bench_latency_spread_cycles,0
rfu_frontend,bench_lookups_per_cycle,4
rfu_frontend,cell_area_um2,1403.5
rfu_frontend,core_area_um2,12561.5
rfu_frontend,die_area_um2,13127.2
rfu_frontend,excepted_endpoints,0
rfu_frontend,exceptions,2
rfu_frontend,hold_slack_ns,0.009595
rfu_frontend,period_ns,1
rfu_frontend,power_mw,29.7062
rfu_frontend,setup_slack_ns,0.068488
rfu_frontend,synth_cells,6204
rfu_frontend,timed_endpoints,7618
rfu_frontend,wire_length_um,129334
rfu_frontend_1100mhz,bench_descriptors_per_cycle,1
rfu_frontend_1100mhz,bench_latency_cycles,16
rfu_frontend_1100mhz,bench_latency_spread_cycles,0
rfu_frontend_1100mhz,bench_lookups_per_cycle,4
rfu_frontend_1100mhz,cell_area_um2,1417.6
rfu_frontend_1100mhz,core_area_um2,12561.5
rfu_frontend_1100mhz,die_area_um2,13127.2
rfu_frontend_1100mhz,excepted_endpoints,0
rfu_frontend_1100mhz,exceptions,1
rfu_frontend_1100mhz,hold_slack_ns,0.010021
rfu_frontend_1100mhz,period_ns,0.909
rfu_frontend_1100mhz,power_mw,32.6257
rfu_frontend_1100mhz,setup_slack_ns,0.059548
rfu_frontend_1100mhz,synth_cells,6264
rfu_frontend_1100mhz,timed_endpoints,9136
rfu_frontend_1100mhz,wire_length_um,130813
rfu_frontend_1100mhz_hold_recovery,bench_descriptors_per_cycle,1
rfu_frontend_1100mhz_hold_recovery,bench_latency_cycles,16
rfu_frontend_1100mhz_hold_recovery,bench_latency_spread_cycles,0
rfu_frontend_1100mhz_hold_recovery,bench_lookups_per_cycle,4
rfu_frontend_1100mhz_hold_recovery,cell_area_um2,1403.34
rfu_frontend_1100mhz_hold_recovery,core_area_um2,12561.5
rfu_frontend_1100mhz_hold_recovery,die_area_um2,13127.2
rfu_frontend_1100mhz_hold_recovery,excepted_endpoints,0
rfu_frontend_1100mhz_hold_recovery,exceptions,1
rfu_frontend_1100mhz_hold_recovery,hold_slack_ns,0.014677
rfu_frontend_1100mhz_hold_recovery,period_ns,0.909
rfu_frontend_1100mhz_hold_recovery,power_mw,22.4306
rfu_frontend_1100mhz_hold_recovery,setup_slack_ns,0.041541
rfu_frontend_1100mhz_hold_recovery,synth_cells,6262
rfu_frontend_1100mhz_hold_recovery,timed_endpoints,9148
rfu_frontend_1100mhz_hold_recovery,wire_length_um,130563
rfu_frontend_1100mhz_sram_gating,bench_descriptors_per_cycle,1
rfu_frontend_1100mhz_sram_gating,bench_latency_cycles,16
rfu_frontend_1100mhz_sram_gating,bench_latency_spread_cycles,0
rfu_frontend_1100mhz_sram_gating,bench_lookups_per_cycle,4
rfu_frontend_1100mhz_sram_gating,cell_area_um2,1420.73
rfu_frontend_1100mhz_sram_gating,core_area_um2,12561.5
rfu_frontend_1100mhz_sram_gating,die_area_um2,13127.2
rfu_frontend_1100mhz_sram_gating,excepted_endpoints,0
rfu_frontend_1100mhz_sram_gating,exceptions,1
rfu_frontend_1100mhz_sram_gating,hold_slack_ns,0.015415
rfu_frontend_1100mhz_sram_gating,period_ns,0.909
rfu_frontend_1100mhz_sram_gating,power_mw,22.4322
rfu_frontend_1100mhz_sram_gating,setup_slack_ns,0.058195
rfu_frontend_1100mhz_sram_gating,synth_cells,6262
rfu_frontend_1100mhz_sram_gating,timed_endpoints,9148
rfu_frontend_1100mhz_sram_gating,wire_length_um,131137
rfu_frontend_hold_recovery,bench_descriptors_per_cycle,1
rfu_frontend_hold_recovery,bench_latency_cycles,16
rfu_frontend_hold_recovery,bench_latency_spread_cycles,0
rfu_frontend_hold_recovery,bench_lookups_per_cycle,4
rfu_frontend_hold_recovery,cell_area_um2,1377.36
rfu_frontend_hold_recovery,core_area_um2,12561.5
rfu_frontend_hold_recovery,die_area_um2,13127.2
rfu_frontend_hold_recovery,excepted_endpoints,0
rfu_frontend_hold_recovery,exceptions,1
rfu_frontend_hold_recovery,hold_slack_ns,0.014524
rfu_frontend_hold_recovery,period_ns,1
rfu_frontend_hold_recovery,power_mw,20.2957
rfu_frontend_hold_recovery,setup_slack_ns,0.079959
rfu_frontend_hold_recovery,synth_cells,6207
rfu_frontend_hold_recovery,timed_endpoints,9148
rfu_frontend_hold_recovery,wire_length_um,124686
rfu_frontend_spare_cells,bench_descriptors_per_cycle,1
rfu_frontend_spare_cells,bench_latency_cycles,16
rfu_frontend_spare_cells,bench_latency_spread_cycles,0
rfu_frontend_spare_cells,bench_lookups_per_cycle,4
rfu_frontend_spare_cells,cell_area_um2,1430.56
rfu_frontend_spare_cells,core_area_um2,12561.5
rfu_frontend_spare_cells,die_area_um2,13127.2
rfu_frontend_spare_cells,excepted_endpoints,0
rfu_frontend_spare_cells,exceptions,2
rfu_frontend_spare_cells,hold_slack_ns,0.009742
rfu_frontend_spare_cells,period_ns,1
rfu_frontend_spare_cells,power_mw,29.7071
rfu_frontend_spare_cells,setup_slack_ns,0.068337
rfu_frontend_spare_cells,synth_cells,6204
rfu_frontend_spare_cells,timed_endpoints,7618
rfu_frontend_spare_cells,wire_length_um,129506
rfu_frontend_sram_gating,bench_descriptors_per_cycle,1
rfu_frontend_sram_gating,bench_latency_cycles,16
rfu_frontend_sram_gating,bench_latency_spread_cycles,0
rfu_frontend_sram_gating,bench_lookups_per_cycle,4
rfu_frontend_sram_gating,cell_area_um2,1417.15
rfu_frontend_sram_gating,core_area_um2,12561.5
rfu_frontend_sram_gating,die_area_um2,13127.2
rfu_frontend_sram_gating,excepted_endpoints,0
rfu_frontend_sram_gating,exceptions,1
rfu_frontend_sram_gating,hold_slack_ns,0.00729
rfu_frontend_sram_gating,period_ns,1
rfu_frontend_sram_gating,power_mw,20.3962
rfu_frontend_sram_gating,setup_slack_ns,0.087332
rfu_frontend_sram_gating,synth_cells,6207
rfu_frontend_sram_gating,timed_endpoints,9148
rfu_frontend_sram_gating,wire_length_um,126112
rfu_top,bench_descriptors_per_cycle,1
rfu_top,bench_latency_cycles,16
rfu_top,bench_latency_spread_cycles,0
rfu_top,bench_lookups_per_cycle,4
rfu_top,cell_area_um2,1516.51
rfu_top,core_area_um2,59772
rfu_top,die_area_um2,60855
rfu_top,excepted_endpoints,0
rfu_top,exceptions,2
rfu_top,hold_slack_ns,0.00932
rfu_top,period_ns,1
rfu_top,power_mw,239.252
rfu_top,setup_slack_ns,0.123814
rfu_top,synth_cells,5410
rfu_top,timed_endpoints,11168
rfu_top,wire_length_um,112990
rfu_top_1100mhz,bench_descriptors_per_cycle,1
rfu_top_1100mhz,bench_latency_cycles,16
rfu_top_1100mhz,bench_latency_spread_cycles,0
rfu_top_1100mhz,bench_lookups_per_cycle,4
rfu_top_1100mhz,cell_area_um2,1319.64
rfu_top_1100mhz,core_area_um2,59772
rfu_top_1100mhz,die_area_um2,60855
rfu_top_1100mhz,excepted_endpoints,0
rfu_top_1100mhz,exceptions,1
rfu_top_1100mhz,hold_slack_ns,0.010672
rfu_top_1100mhz,period_ns,0.909
rfu_top_1100mhz,power_mw,262.599
rfu_top_1100mhz,setup_slack_ns,0.042348
rfu_top_1100mhz,synth_cells,5412
rfu_top_1100mhz,timed_endpoints,13521
rfu_top_1100mhz,wire_length_um,102710
rfu_top_1100mhz_hold_recovery,bench_descriptors_per_cycle,1
rfu_top_1100mhz_hold_recovery,bench_latency_cycles,16
rfu_top_1100mhz_hold_recovery,bench_latency_spread_cycles,0
rfu_top_1100mhz_hold_recovery,bench_lookups_per_cycle,4
rfu_top_1100mhz_hold_recovery,cell_area_um2,1264.12
rfu_top_1100mhz_hold_recovery,core_area_um2,59772
rfu_top_1100mhz_hold_recovery,die_area_um2,60855
rfu_top_1100mhz_hold_recovery,excepted_endpoints,0
rfu_top_1100mhz_hold_recovery,exceptions,1
rfu_top_1100mhz_hold_recovery,hold_slack_ns,0.010165
rfu_top_1100mhz_hold_recovery,period_ns,0.909
rfu_top_1100mhz_hold_recovery,power_mw,166.004
rfu_top_1100mhz_hold_recovery,setup_slack_ns,0.065243
rfu_top_1100mhz_hold_recovery,synth_cells,5412
rfu_top_1100mhz_hold_recovery,timed_endpoints,13521
rfu_top_1100mhz_hold_recovery,wire_length_um,102130
rfu_top_1100mhz_sram_gating,bench_descriptors_per_cycle,1
rfu_top_1100mhz_sram_gating,bench_latency_cycles,16
rfu_top_1100mhz_sram_gating,bench_latency_spread_cycles,0
rfu_top_1100mhz_sram_gating,bench_lookups_per_cycle,4
rfu_top_1100mhz_sram_gating,cell_area_um2,1293.95
rfu_top_1100mhz_sram_gating,core_area_um2,59772
rfu_top_1100mhz_sram_gating,die_area_um2,60855
rfu_top_1100mhz_sram_gating,excepted_endpoints,0
rfu_top_1100mhz_sram_gating,exceptions,1
rfu_top_1100mhz_sram_gating,hold_slack_ns,0.007353
rfu_top_1100mhz_sram_gating,period_ns,0.909
rfu_top_1100mhz_sram_gating,power_mw,166.237
rfu_top_1100mhz_sram_gating,setup_slack_ns,0.045624
rfu_top_1100mhz_sram_gating,synth_cells,5412
rfu_top_1100mhz_sram_gating,timed_endpoints,13521
rfu_top_1100mhz_sram_gating,wire_length_um,102937
rfu_top_error_index,bench_descriptors_per_cycle,1
rfu_top_error_index,bench_latency_cycles,16
rfu_top_error_index,bench_latency_spread_cycles,0
rfu_top_error_index,bench_lookups_per_cycle,4
rfu_top_error_index,cell_area_um2,1516.51
rfu_top_error_index,core_area_um2,59772
rfu_top_error_index,die_area_um2,60855
rfu_top_error_index,excepted_endpoints,0
rfu_top_error_index,exceptions,2
rfu_top_error_index,hold_slack_ns,0.00932
rfu_top_error_index,period_ns,1
rfu_top_error_index,power_mw,239.338
rfu_top_error_index,setup_slack_ns,0.123814
rfu_top_error_index,synth_cells,5410
rfu_top_error_index,timed_endpoints,11168
rfu_top_error_index,wire_length_um,112990
rfu_top_error_source,bench_descriptors_per_cycle,1
rfu_top_error_source,bench_latency_cycles,16
rfu_top_error_source,bench_latency_spread_cycles,0
rfu_top_error_source,bench_lookups_per_cycle,4
rfu_top_error_source,cell_area_um2,1546.95
rfu_top_error_source,core_area_um2,59772
rfu_top_error_source,die_area_um2,60855
rfu_top_error_source,excepted_endpoints,0
rfu_top_error_source,exceptions,2
rfu_top_error_source,hold_slack_ns,0.009314
rfu_top_error_source,period_ns,1
rfu_top_error_source,power_mw,239.349
rfu_top_error_source,setup_slack_ns,0.123878
rfu_top_error_source,synth_cells,5410
rfu_top_error_source,timed_endpoints,11168
rfu_top_error_source,wire_length_um,113111
rfu_top_hold_recovery,bench_descriptors_per_cycle,1
rfu_top_hold_recovery,bench_latency_cycles,16
rfu_top_hold_recovery,bench_latency_spread_cycles,0
rfu_top_hold_recovery,bench_lookups_per_cycle,4
rfu_top_hold_recovery,cell_area_um2,1285.65
rfu_top_hold_recovery,core_area_um2,59772
rfu_top_hold_recovery,die_area_um2,60855
rfu_top_hold_recovery,excepted_endpoints,0
rfu_top_hold_recovery,exceptions,1
rfu_top_hold_recovery,hold_slack_ns,0.013251
rfu_top_hold_recovery,period_ns,1
rfu_top_hold_recovery,power_mw,151.018
rfu_top_hold_recovery,setup_slack_ns,0.045044
rfu_top_hold_recovery,synth_cells,5410
rfu_top_hold_recovery,timed_endpoints,13521
rfu_top_hold_recovery,wire_length_um,102088
rfu_top_spare_cells,bench_descriptors_per_cycle,1
rfu_top_spare_cells,bench_latency_cycles,16
rfu_top_spare_cells,bench_latency_spread_cycles,0
rfu_top_spare_cells,bench_lookups_per_cycle,4
rfu_top_spare_cells,cell_area_um2,1546.95
rfu_top_spare_cells,core_area_um2,59772
rfu_top_spare_cells,die_area_um2,60855
rfu_top_spare_cells,excepted_endpoints,0
rfu_top_spare_cells,exceptions,2
rfu_top_spare_cells,hold_slack_ns,0.009314
rfu_top_spare_cells,period_ns,1
rfu_top_spare_cells,power_mw,239.341
rfu_top_spare_cells,setup_slack_ns,0.123878
rfu_top_spare_cells,synth_cells,5410
rfu_top_spare_cells,timed_endpoints,11168
rfu_top_spare_cells,wire_length_um,113111
rfu_top_sram_gating,bench_descriptors_per_cycle,1
rfu_top_sram_gating,bench_latency_cycles,16
rfu_top_sram_gating,bench_latency_spread_cycles,0
rfu_top_sram_gating,bench_lookups_per_cycle,4
rfu_top_sram_gating,cell_area_um2,1300.68
rfu_top_sram_gating,core_area_um2,59772
rfu_top_sram_gating,die_area_um2,60855
rfu_top_sram_gating,excepted_endpoints,0
rfu_top_sram_gating,exceptions,1
rfu_top_sram_gating,hold_slack_ns,0.014035
rfu_top_sram_gating,period_ns,1
rfu_top_sram_gating,power_mw,151.531
rfu_top_sram_gating,setup_slack_ns,0.107319
rfu_top_sram_gating,synth_cells,5410
rfu_top_sram_gating,timed_endpoints,13521
rfu_top_sram_gating,wire_length_um,103432
