name,figure,value
ce_segment,bench_full_band_ltf_latency_cycles,21
ce_segment,bench_ltf_latency_cycles,20
ce_segment,bench_symbol_cycles,4095
ce_segment,cell_area_um2,11598.8
ce_segment,core_area_um2,33187.6
ce_segment,die_area_um2,34068.8
ce_segment,excepted_endpoints,0
ce_segment,exceptions,2
ce_segment,hold_slack_ns,0.008167
ce_segment,period_ns,0.8928
ce_segment,power_mw,32.5151
ce_segment,setup_slack_ns,0.021115
ce_segment,synth_cells,66200
ce_segment,timed_endpoints,44960
ce_segment,wire_length_um,565129
ce_tracker,bench_full_band_ltf_latency_cycles,21
ce_tracker,bench_ltf_latency_cycles,20
ce_tracker,bench_symbol_cycles,4095
ce_tracker,cell_area_um2,3566.11
ce_tracker,core_area_um2,5174.27
ce_tracker,die_area_um2,5783.46
ce_tracker,excepted_endpoints,0
ce_tracker,exceptions,2
ce_tracker,hold_slack_ns,0.008517
ce_tracker,period_ns,0.8928
ce_tracker,power_mw,0.894805
ce_tracker,setup_slack_ns,0.01783
ce_tracker,synth_cells,21681
ce_tracker,timed_endpoints,12876
ce_tracker,wire_length_um,110387
wismar_ce,bench_full_band_ltf_latency_cycles,21
wismar_ce,bench_ltf_latency_cycles,20
wismar_ce,bench_symbol_cycles,4095
wismar_ce,cell_area_um2,1471.76
wismar_ce,core_area_um2,171007
wismar_ce,die_area_um2,172907
wismar_ce,excepted_endpoints,4
wismar_ce,exceptions,6
wismar_ce,hold_slack_ns,0.012972
wismar_ce,max_delays_ns,0.4464
wismar_ce,period_ns,0.8928
wismar_ce,power_mw,133.197
wismar_ce,setup_slack_ns,0.069436
wismar_ce,synth_cells,4054
wismar_ce,timed_endpoints,9572
wismar_ce,wire_length_um,200696
