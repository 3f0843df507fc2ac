name,figure,value
algedi_sdc,bench_hit_latency_cycles,8
algedi_sdc,bench_peak_dwords_per_cycle,32
algedi_sdc,bench_power_virus_dwords_per_cycle,19.98
algedi_sdc,bench_power_virus_end_ns,6181.63
algedi_sdc,bench_power_virus_fill_beats,1248
algedi_sdc,bench_power_virus_fill_beats_per_cycle,0.312
algedi_sdc,bench_power_virus_line_requests,624
algedi_sdc,bench_power_virus_start_ns,2541.63
algedi_sdc,cell_area_um2,9540.19
algedi_sdc,core_area_um2,45270.3
algedi_sdc,die_area_um2,47180.4
algedi_sdc,excepted_endpoints,314
algedi_sdc,exceptions,16
algedi_sdc,hold_slack_ns,0.004321
algedi_sdc,max_delays_ns,10.909
algedi_sdc,period_ns,0.909
algedi_sdc,power_mw,65.712
algedi_sdc,setup_slack_ns,0.042787
algedi_sdc,synth_cells,54371
algedi_sdc,timed_endpoints,52581
algedi_sdc,wire_length_um,839247
algedi_sdc_1200,bench_hit_latency_cycles,8
algedi_sdc_1200,bench_peak_dwords_per_cycle,32
algedi_sdc_1200,bench_power_virus_dwords_per_cycle,20.05
algedi_sdc_1200,bench_power_virus_end_ns,5534.42
algedi_sdc_1200,bench_power_virus_fill_beats,1253
algedi_sdc_1200,bench_power_virus_fill_beats_per_cycle,0.313
algedi_sdc_1200,bench_power_virus_line_requests,626
algedi_sdc_1200,bench_power_virus_start_ns,2198.42
algedi_sdc_1200,cell_area_um2,9550.31
algedi_sdc_1200,core_area_um2,45270.3
algedi_sdc_1200,die_area_um2,47180.4
algedi_sdc_1200,excepted_endpoints,314
algedi_sdc_1200,exceptions,16
algedi_sdc_1200,hold_slack_ns,0.005367
algedi_sdc_1200,max_delays_ns,10.833
algedi_sdc_1200,period_ns,0.833
algedi_sdc_1200,power_mw,71.8779
algedi_sdc_1200,setup_slack_ns,0.034892
algedi_sdc_1200,synth_cells,54618
algedi_sdc_1200,timed_endpoints,52583
algedi_sdc_1200,wire_length_um,825202
