name,figure,value
bindura,bench_in_cycles_per_word,3.2
bindura,bench_inbound_rate_cycles_per_word,3.1995
bindura,bench_inbound_rate_host_words_per_cycle,0.3095
bindura,bench_inbound_rate_retries,0
bindura,bench_out_cycles_per_word,3.2
bindura,cell_area_um2,878493
bindura,core_area_um2,3.53128e+06
bindura,die_area_um2,6.7081e+06
bindura,excepted_endpoints,17420
bindura,exceptions,13
bindura,hold_slack_ns,0.140383
bindura,max_delays_ns,30
bindura,period_ns,10
bindura,power_mw,115.245
bindura,setup_slack_ns,0.933003
bindura,synth_cells,41298
bindura,timed_endpoints,58427
bindura,wire_length_um,2.43238e+06
bindura_1v2,bench_in_cycles_per_word,3.2
bindura_1v2,bench_inbound_rate_cycles_per_word,3.1995
bindura_1v2,bench_inbound_rate_host_words_per_cycle,0.3095
bindura_1v2,bench_inbound_rate_retries,0
bindura_1v2,bench_out_cycles_per_word,3.2
bindura_1v2,cell_area_um2,807793
bindura_1v2,core_area_um2,3.53128e+06
bindura_1v2,core_power_mw,20.6158
bindura_1v2,die_area_um2,6.7081e+06
bindura_1v2,excepted_endpoints,17478
bindura_1v2,exceptions,13
bindura_1v2,hold_slack_ns,0.086035
bindura_1v2,max_delays_ns,30
bindura_1v2,period_ns,10
bindura_1v2,power_mw,103.65
bindura_1v2,setup_slack_ns,0.895127
bindura_1v2,synth_cells,30322
bindura_1v2,timed_endpoints,59175
bindura_1v2,wire_length_um,2.14737e+06
bindura_1v3,bench_in_cycles_per_word,3.2
bindura_1v3,bench_inbound_rate_cycles_per_word,3.1995
bindura_1v3,bench_inbound_rate_host_words_per_cycle,0.3095
bindura_1v3,bench_inbound_rate_retries,0
bindura_1v3,bench_out_cycles_per_word,3.2
bindura_1v3,cell_area_um2,854490
bindura_1v3,core_area_um2,3.53128e+06
bindura_1v3,core_power_mw,21.057
bindura_1v3,die_area_um2,6.7081e+06
bindura_1v3,excepted_endpoints,18126
bindura_1v3,exceptions,12
bindura_1v3,hold_slack_ns,0.092402
bindura_1v3,max_delays_ns,30
bindura_1v3,period_ns,10
bindura_1v3,power_mw,104.129
bindura_1v3,setup_slack_ns,0.907619
bindura_1v3,synth_cells,33148
bindura_1v3,timed_endpoints,70819
bindura_1v3,wire_length_um,2.40523e+06
bindura_1v4,bench_in_cycles_per_word,3.2
bindura_1v4,bench_inbound_rate_cycles_per_word,3.1995
bindura_1v4,bench_inbound_rate_host_words_per_cycle,0.3095
bindura_1v4,bench_inbound_rate_retries,0
bindura_1v4,bench_out_cycles_per_word,3.2
bindura_1v4,cell_area_um2,858077
bindura_1v4,core_area_um2,3.53128e+06
bindura_1v4,core_power_mw,21.2539
bindura_1v4,die_area_um2,6.7081e+06
bindura_1v4,excepted_endpoints,18196
bindura_1v4,exceptions,12
bindura_1v4,hold_slack_ns,0.075988
bindura_1v4,max_delays_ns,30
bindura_1v4,period_ns,10
bindura_1v4,power_mw,104.332
bindura_1v4,setup_slack_ns,0.932058
bindura_1v4,synth_cells,33299
bindura_1v4,timed_endpoints,71118
bindura_1v4,wire_length_um,2.42793e+06
bindura_eco,bench_in_cycles_per_word,3.2
bindura_eco,bench_inbound_rate_cycles_per_word,3.1995
bindura_eco,bench_inbound_rate_host_words_per_cycle,0.3095
bindura_eco,bench_inbound_rate_retries,0
bindura_eco,bench_out_cycles_per_word,3.2
bindura_eco,cell_area_um2,876036
bindura_eco,core_area_um2,3.53128e+06
bindura_eco,die_area_um2,6.7081e+06
bindura_eco,excepted_endpoints,17454
bindura_eco,exceptions,13
bindura_eco,hold_slack_ns,0.060957
bindura_eco,max_delays_ns,30
bindura_eco,period_ns,10
bindura_eco,power_mw,115.018
bindura_eco,setup_slack_ns,0.907601
bindura_eco,synth_cells,41384
bindura_eco,timed_endpoints,58508
bindura_eco,wire_length_um,2.42605e+06
