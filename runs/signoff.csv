name,figure,value
algedi_sdc,bench_hit_latency_cycles,8
algedi_sdc,bench_peak_dwords_per_cycle,32
algedi_sdc,bench_power_virus_end_ns,5586.5
algedi_sdc,bench_power_virus_start_ns,1468.7
algedi_sdc,cell_area_um2,9320.96
algedi_sdc,core_area_um2,45270.3
algedi_sdc,die_area_um2,47180.4
algedi_sdc,excepted_endpoints,314
algedi_sdc,exceptions,16
algedi_sdc,hold_slack_ns,0.005061
algedi_sdc,max_delays_ns,10.909
algedi_sdc,period_ns,0.909
algedi_sdc,power_mw,57.2037
algedi_sdc,setup_slack_ns,0.033137
algedi_sdc,synth_cells,54371
algedi_sdc,timed_endpoints,52465
algedi_sdc,wire_length_um,828651
