name,figure,value
ce_segment,bench_full_band_ltf_latency_cycles,21
ce_segment,bench_ltf_latency_cycles,20
ce_segment,bench_symbol_cycles,4095
ce_segment,cell_area_um2,11500.5
ce_segment,core_area_um2,33201.5
ce_segment,die_area_um2,34069
ce_segment,excepted_endpoints,0
ce_segment,exceptions,2
ce_segment,hold_slack_ns,0.008185
ce_segment,period_ns,0.8928
ce_segment,power_mw,32.6544
ce_segment,setup_slack_ns,0.021682
ce_segment,synth_cells,66458
ce_segment,timed_endpoints,44960
ce_segment,wire_length_um,565267
ce_segment-a1,bench_full_band_ltf_latency_cycles,21
ce_segment-a1,bench_ltf_latency_cycles,20
ce_segment-a1,bench_symbol_cycles,4095
ce_segment-a1,cell_area_um2,11492.1
ce_segment-a1,core_area_um2,33201.5
ce_segment-a1,die_area_um2,34069
ce_segment-a1,excepted_endpoints,0
ce_segment-a1,exceptions,2
ce_segment-a1,hold_slack_ns,0.004503
ce_segment-a1,period_ns,0.8928
ce_segment-a1,power_mw,32.5774
ce_segment-a1,setup_slack_ns,0.015746
ce_segment-a1,synth_cells,66575
ce_segment-a1,timed_endpoints,44988
ce_segment-a1,wire_length_um,569855
ce_segment-b0,bench_full_band_ltf_latency_cycles,21
ce_segment-b0,bench_ltf_latency_cycles,20
ce_segment-b0,bench_symbol_cycles,4095
ce_segment-b0,cell_area_um2,11529.4
ce_segment-b0,core_area_um2,33201.5
ce_segment-b0,die_area_um2,34069
ce_segment-b0,eco_cells,393
ce_segment-b0,excepted_endpoints,0
ce_segment-b0,exceptions,2
ce_segment-b0,hold_slack_ns,0.008496
ce_segment-b0,period_ns,0.8928
ce_segment-b0,power_mw,32.6695
ce_segment-b0,setup_slack_ns,0.001176
ce_segment-b0,synth_cells,66751
ce_segment-b0,timed_endpoints,44978
ce_segment-b0,wire_length_um,579638
ce_segment-b1,bench_full_band_ltf_latency_cycles,21
ce_segment-b1,bench_ltf_latency_cycles,20
ce_segment-b1,bench_symbol_cycles,4095
ce_segment-b1,cell_area_um2,11546
ce_segment-b1,core_area_um2,33201.5
ce_segment-b1,die_area_um2,34069
ce_segment-b1,eco_cells,588
ce_segment-b1,excepted_endpoints,0
ce_segment-b1,exceptions,2
ce_segment-b1,hold_slack_ns,0.001513
ce_segment-b1,period_ns,0.8928
ce_segment-b1,power_mw,32.6281
ce_segment-b1,setup_slack_ns,-0.067848
ce_segment-b1,synth_cells,66531
ce_segment-b1,timed_endpoints,45006
ce_segment-b1,wire_length_um,604270
ce_tracker,bench_full_band_ltf_latency_cycles,21
ce_tracker,bench_ltf_latency_cycles,20
ce_tracker,bench_symbol_cycles,4095
ce_tracker,cell_area_um2,3559.72
ce_tracker,core_area_um2,5174.27
ce_tracker,die_area_um2,5783.37
ce_tracker,excepted_endpoints,0
ce_tracker,exceptions,2
ce_tracker,hold_slack_ns,0.008565
ce_tracker,period_ns,0.8928
ce_tracker,power_mw,0.703481
ce_tracker,setup_slack_ns,0.012685
ce_tracker,synth_cells,21681
ce_tracker,timed_endpoints,12876
ce_tracker,wire_length_um,108942
ce_tracker-a1,bench_full_band_ltf_latency_cycles,21
ce_tracker-a1,bench_ltf_latency_cycles,20
ce_tracker-a1,bench_symbol_cycles,4095
ce_tracker-a1,cell_area_um2,3799.61
ce_tracker-a1,core_area_um2,5174.27
ce_tracker-a1,die_area_um2,5783.37
ce_tracker-a1,excepted_endpoints,0
ce_tracker-a1,exceptions,2
ce_tracker-a1,hold_slack_ns,0.008297
ce_tracker-a1,period_ns,0.8928
ce_tracker-a1,power_mw,0.805916
ce_tracker-a1,setup_slack_ns,0.011399
ce_tracker-a1,synth_cells,22229
ce_tracker-a1,timed_endpoints,14958
ce_tracker-a1,wire_length_um,117498
ce_tracker-b0,bench_full_band_ltf_latency_cycles,21
ce_tracker-b0,bench_ltf_latency_cycles,20
ce_tracker-b0,bench_symbol_cycles,4095
ce_tracker-b0,cell_area_um2,3572.19
ce_tracker-b0,core_area_um2,5174.27
ce_tracker-b0,die_area_um2,5783.37
ce_tracker-b0,eco_cells,118
ce_tracker-b0,excepted_endpoints,0
ce_tracker-b0,exceptions,2
ce_tracker-b0,hold_slack_ns,0.006267
ce_tracker-b0,period_ns,0.8928
ce_tracker-b0,power_mw,0.75042
ce_tracker-b0,setup_slack_ns,0.012979
ce_tracker-b0,synth_cells,21609
ce_tracker-b0,timed_endpoints,12928
ce_tracker-b0,wire_length_um,113282
ce_tracker-b1,bench_full_band_ltf_latency_cycles,21
ce_tracker-b1,bench_ltf_latency_cycles,20
ce_tracker-b1,bench_symbol_cycles,4095
ce_tracker-b1,cell_area_um2,3811.91
ce_tracker-b1,core_area_um2,5174.27
ce_tracker-b1,die_area_um2,5783.37
ce_tracker-b1,eco_cells,131
ce_tracker-b1,excepted_endpoints,0
ce_tracker-b1,exceptions,2
ce_tracker-b1,hold_slack_ns,0.008088
ce_tracker-b1,period_ns,0.8928
ce_tracker-b1,power_mw,0.832358
ce_tracker-b1,setup_slack_ns,0.004428
ce_tracker-b1,synth_cells,22286
ce_tracker-b1,timed_endpoints,15010
ce_tracker-b1,wire_length_um,121939
wismar_ce,bench_full_band_ltf_latency_cycles,21
wismar_ce,bench_ltf_latency_cycles,20
wismar_ce,bench_symbol_cycles,4095
wismar_ce,cell_area_um2,1162.83
wismar_ce,core_area_um2,171007
wismar_ce,die_area_um2,172907
wismar_ce,excepted_endpoints,4
wismar_ce,exceptions,6
wismar_ce,hold_slack_ns,0.003652
wismar_ce,max_delays_ns,0.4464
wismar_ce,period_ns,0.8928
wismar_ce,power_mw,133.597
wismar_ce,setup_slack_ns,0.055374
wismar_ce,synth_cells,4054
wismar_ce,timed_endpoints,9572
wismar_ce,wire_length_um,198133
wismar_ce-a1,bench_full_band_ltf_latency_cycles,21
wismar_ce-a1,bench_ltf_latency_cycles,20
wismar_ce-a1,bench_symbol_cycles,4095
wismar_ce-a1,cell_area_um2,1194.09
wismar_ce-a1,core_area_um2,171007
wismar_ce-a1,die_area_um2,172907
wismar_ce-a1,excepted_endpoints,4
wismar_ce-a1,exceptions,6
wismar_ce-a1,hold_slack_ns,0.002253
wismar_ce-a1,max_delays_ns,0.4464
wismar_ce-a1,period_ns,0.8928
wismar_ce-a1,power_mw,133.336
wismar_ce-a1,setup_slack_ns,0.076394
wismar_ce-a1,synth_cells,4058
wismar_ce-a1,timed_endpoints,9572
wismar_ce-a1,wire_length_um,197949
wismar_ce-b0,bench_full_band_ltf_latency_cycles,21
wismar_ce-b0,bench_ltf_latency_cycles,20
wismar_ce-b0,bench_symbol_cycles,4095
wismar_ce-b0,cell_area_um2,1162.83
wismar_ce-b0,core_area_um2,171007
wismar_ce-b0,die_area_um2,172907
wismar_ce-b0,eco_cells,0
wismar_ce-b0,excepted_endpoints,4
wismar_ce-b0,exceptions,6
wismar_ce-b0,hold_slack_ns,0.003652
wismar_ce-b0,max_delays_ns,0.4464
wismar_ce-b0,period_ns,0.8928
wismar_ce-b0,power_mw,133.703
wismar_ce-b0,setup_slack_ns,0.055309
wismar_ce-b0,synth_cells,4054
wismar_ce-b0,timed_endpoints,9572
wismar_ce-b0,wire_length_um,198133
wismar_ce-b1,bench_full_band_ltf_latency_cycles,21
wismar_ce-b1,bench_ltf_latency_cycles,20
wismar_ce-b1,bench_symbol_cycles,4095
wismar_ce-b1,cell_area_um2,1194.09
wismar_ce-b1,core_area_um2,171007
wismar_ce-b1,die_area_um2,172907
wismar_ce-b1,eco_cells,0
wismar_ce-b1,excepted_endpoints,4
wismar_ce-b1,exceptions,6
wismar_ce-b1,hold_slack_ns,0.002253
wismar_ce-b1,max_delays_ns,0.4464
wismar_ce-b1,period_ns,0.8928
wismar_ce-b1,power_mw,133.563
wismar_ce-b1,setup_slack_ns,0.076066
wismar_ce-b1,synth_cells,4058
wismar_ce-b1,timed_endpoints,9572
wismar_ce-b1,wire_length_um,197949
