name,figure,value
hib,bench_event_latency_cycles,18
hib,bench_hotspot_events_per_cycle,3.861
hib,bench_virus_end_ns,77073
hib,bench_virus_start_ns,50985
hib,cell_area_um2,244587
hib,core_area_um2,6.00382e+06
hib,die_area_um2,6.3591e+06
hib,excepted_endpoints,1506
hib,exceptions,20
hib,hold_slack_ns,0.067749
hib,max_delays_ns,68.695
hib,period_ns,8.695
hib,power_mw,136.402
hib,setup_slack_ns,0.870828
hib,synth_cells,10403
hib,timed_endpoints,16176
hib,wire_length_um,1.50696e+06
hib_115,bench_event_latency_cycles,18
hib_115,bench_hotspot_events_per_cycle,3.861
hib_115,bench_virus_end_ns,77073
hib_115,bench_virus_start_ns,50985
hib_115,cell_area_um2,258819
hib_115,core_area_um2,6.00382e+06
hib_115,die_area_um2,6.3591e+06
hib_115,excepted_endpoints,1570
hib_115,exceptions,20
hib_115,hold_slack_ns,0.076062
hib_115,max_delays_ns,68.695
hib_115,period_ns,8.695
hib_115,power_mw,140.478
hib_115,setup_slack_ns,1.15122
hib_115,synth_cells,10629
hib_115,timed_endpoints,16662
hib_115,wire_length_um,1.57272e+06
hib_115_delayed,bench_event_latency_cycles,18
hib_115_delayed,bench_hotspot_events_per_cycle,3.861
hib_115_delayed,bench_hotspot_filtered_link_words_per_cycle,3.999
hib_115_delayed,bench_hotspot_filtered_prompt_events_per_cycle,2.995
hib_115_delayed,bench_virus_end_ns,77073
hib_115_delayed,bench_virus_start_ns,50985
hib_115_delayed,cell_area_um2,258819
hib_115_delayed,core_area_um2,6.00382e+06
hib_115_delayed,die_area_um2,6.3591e+06
hib_115_delayed,excepted_endpoints,1570
hib_115_delayed,exceptions,20
hib_115_delayed,hold_slack_ns,0.076062
hib_115_delayed,max_delays_ns,68.695
hib_115_delayed,period_ns,8.695
hib_115_delayed,power_mw,140.537
hib_115_delayed,setup_slack_ns,1.14634
hib_115_delayed,synth_cells,10593
hib_115_delayed,timed_endpoints,16674
hib_115_delayed,wire_length_um,1.57272e+06
hib_130,bench_event_latency_cycles,18
hib_130,bench_hotspot_events_per_cycle,3.868
hib_130,bench_virus_end_ns,72320
hib_130,bench_virus_start_ns,49244
hib_130,cell_area_um2,261350
hib_130,core_area_um2,6.00382e+06
hib_130,die_area_um2,6.3591e+06
hib_130,excepted_endpoints,1570
hib_130,exceptions,20
hib_130,hold_slack_ns,0.067867
hib_130,max_delays_ns,67.692
hib_130,period_ns,7.692
hib_130,power_mw,158.172
hib_130,setup_slack_ns,0.264793
hib_130,synth_cells,11145
hib_130,timed_endpoints,16662
hib_130,wire_length_um,1.4944e+06
hib_130_delayed,bench_event_latency_cycles,18
hib_130_delayed,bench_hotspot_events_per_cycle,3.868
hib_130_delayed,bench_hotspot_filtered_link_words_per_cycle,3.999
hib_130_delayed,bench_hotspot_filtered_prompt_events_per_cycle,2.995
hib_130_delayed,bench_virus_end_ns,72320
hib_130_delayed,bench_virus_start_ns,49244
hib_130_delayed,cell_area_um2,261350
hib_130_delayed,core_area_um2,6.00382e+06
hib_130_delayed,die_area_um2,6.3591e+06
hib_130_delayed,excepted_endpoints,1570
hib_130_delayed,exceptions,20
hib_130_delayed,hold_slack_ns,0.067867
hib_130_delayed,max_delays_ns,67.692
hib_130_delayed,period_ns,7.692
hib_130_delayed,power_mw,158.227
hib_130_delayed,setup_slack_ns,0.264753
hib_130_delayed,synth_cells,11184
hib_130_delayed,timed_endpoints,16674
hib_130_delayed,wire_length_um,1.4944e+06
hib_lane,bench_event_latency_cycles,18
hib_lane,bench_hotspot_events_per_cycle,3.861
hib_lane,bench_virus_end_ns,77073
hib_lane,bench_virus_start_ns,50985
hib_lane,cell_area_um2,311623
hib_lane,core_area_um2,810253
hib_lane,die_area_um2,827076
hib_lane,excepted_endpoints,680
hib_lane,exceptions,6
hib_lane,hold_slack_ns,0.076579
hib_lane,max_delays_ns,48.695
hib_lane,period_ns,8.695
hib_lane,power_mw,27.2076
hib_lane,setup_slack_ns,0.7517
hib_lane,synth_cells,19241
hib_lane,timed_endpoints,13466
hib_lane,wire_length_um,951320
hib_lane_115,bench_event_latency_cycles,18
hib_lane_115,bench_hotspot_events_per_cycle,3.861
hib_lane_115,bench_virus_end_ns,77073
hib_lane_115,bench_virus_start_ns,50985
hib_lane_115,cell_area_um2,320741
hib_lane_115,core_area_um2,810253
hib_lane_115,die_area_um2,827076
hib_lane_115,excepted_endpoints,680
hib_lane_115,exceptions,6
hib_lane_115,hold_slack_ns,0.083201
hib_lane_115,max_delays_ns,48.695
hib_lane_115,period_ns,8.695
hib_lane_115,power_mw,27.8789
hib_lane_115,setup_slack_ns,1.02824
hib_lane_115,synth_cells,19241
hib_lane_115,timed_endpoints,13604
hib_lane_115,wire_length_um,965979
hib_lane_115_delayed,bench_event_latency_cycles,18
hib_lane_115_delayed,bench_hotspot_events_per_cycle,3.861
hib_lane_115_delayed,bench_hotspot_filtered_link_words_per_cycle,3.999
hib_lane_115_delayed,bench_hotspot_filtered_prompt_events_per_cycle,2.995
hib_lane_115_delayed,bench_virus_end_ns,77073
hib_lane_115_delayed,bench_virus_start_ns,50985
hib_lane_115_delayed,cell_area_um2,320741
hib_lane_115_delayed,core_area_um2,810253
hib_lane_115_delayed,die_area_um2,827076
hib_lane_115_delayed,excepted_endpoints,682
hib_lane_115_delayed,exceptions,6
hib_lane_115_delayed,hold_slack_ns,0.085152
hib_lane_115_delayed,max_delays_ns,48.695
hib_lane_115_delayed,period_ns,8.695
hib_lane_115_delayed,power_mw,27.8927
hib_lane_115_delayed,setup_slack_ns,1.02744
hib_lane_115_delayed,synth_cells,19348
hib_lane_115_delayed,timed_endpoints,13616
hib_lane_115_delayed,wire_length_um,971106
hib_lane_130,bench_event_latency_cycles,18
hib_lane_130,bench_hotspot_events_per_cycle,3.868
hib_lane_130,bench_virus_end_ns,72320
hib_lane_130,bench_virus_start_ns,49244
hib_lane_130,cell_area_um2,319763
hib_lane_130,core_area_um2,810253
hib_lane_130,die_area_um2,827076
hib_lane_130,excepted_endpoints,680
hib_lane_130,exceptions,6
hib_lane_130,hold_slack_ns,0.081842
hib_lane_130,max_delays_ns,47.692
hib_lane_130,period_ns,7.692
hib_lane_130,power_mw,31.6386
hib_lane_130,setup_slack_ns,0.226724
hib_lane_130,synth_cells,19369
hib_lane_130,timed_endpoints,13601
hib_lane_130,wire_length_um,1.00123e+06
hib_lane_130_delayed,bench_event_latency_cycles,18
hib_lane_130_delayed,bench_hotspot_events_per_cycle,3.868
hib_lane_130_delayed,bench_hotspot_filtered_link_words_per_cycle,3.999
hib_lane_130_delayed,bench_hotspot_filtered_prompt_events_per_cycle,2.995
hib_lane_130_delayed,bench_virus_end_ns,72320
hib_lane_130_delayed,bench_virus_start_ns,49244
hib_lane_130_delayed,cell_area_um2,319763
hib_lane_130_delayed,core_area_um2,810253
hib_lane_130_delayed,die_area_um2,827076
hib_lane_130_delayed,excepted_endpoints,682
hib_lane_130_delayed,exceptions,6
hib_lane_130_delayed,hold_slack_ns,0.083188
hib_lane_130_delayed,max_delays_ns,47.692
hib_lane_130_delayed,period_ns,7.692
hib_lane_130_delayed,power_mw,31.6512
hib_lane_130_delayed,setup_slack_ns,0.205888
hib_lane_130_delayed,synth_cells,19505
hib_lane_130_delayed,timed_endpoints,13613
hib_lane_130_delayed,wire_length_um,1.00548e+06
hib_saturation,bench_event_latency_cycles,18
hib_saturation,bench_hotspot_events_per_cycle,3.861
hib_saturation,bench_virus_end_ns,77073
hib_saturation,bench_virus_start_ns,50985
hib_saturation,cell_area_um2,248665
hib_saturation,core_area_um2,6.00382e+06
hib_saturation,die_area_um2,6.3591e+06
hib_saturation,excepted_endpoints,1570
hib_saturation,exceptions,20
hib_saturation,hold_slack_ns,0.065974
hib_saturation,max_delays_ns,68.695
hib_saturation,period_ns,8.695
hib_saturation,power_mw,136.736
hib_saturation,setup_slack_ns,0.863827
hib_saturation,synth_cells,10624
hib_saturation,timed_endpoints,16464
hib_saturation,wire_length_um,1.57323e+06
