name,figure,value
parrotlet_hdr,bench_mpixel_per_s,240.01
parrotlet_hdr,bench_update_latency_cycles,15
parrotlet_hdr,cell_area_um2,664254
parrotlet_hdr,core_area_um2,3.0012e+06
parrotlet_hdr,die_area_um2,3.07905e+06
parrotlet_hdr,excepted_endpoints,18
parrotlet_hdr,exceptions,6
parrotlet_hdr,hold_slack_ns,0.053529
parrotlet_hdr,max_delays_ns,8.333
parrotlet_hdr,period_ns,8.333
parrotlet_hdr,power_mw,41.0767
parrotlet_hdr,setup_slack_ns,0.729794
parrotlet_hdr,synth_cells,32530
parrotlet_hdr,timed_endpoints,21378
parrotlet_hdr,wire_length_um,2.15376e+06
parrotlet_hdr-140,bench_mpixel_per_s,280.03
parrotlet_hdr-140,bench_update_latency_cycles,15
parrotlet_hdr-140,cell_area_um2,692854
parrotlet_hdr-140,core_area_um2,3.0012e+06
parrotlet_hdr-140,die_area_um2,3.07905e+06
parrotlet_hdr-140,energy_per_pixel_nj,0.171899
parrotlet_hdr-140,excepted_endpoints,544
parrotlet_hdr-140,exceptions,12
parrotlet_hdr-140,hold_slack_ns,0.048043
parrotlet_hdr-140,max_delays_ns,7.142
parrotlet_hdr-140,multicycles,3
parrotlet_hdr-140,period_ns,7.142
parrotlet_hdr-140,power_mw,48.1369
parrotlet_hdr-140,setup_slack_ns,0.515582
parrotlet_hdr-140,synth_cells,32514
parrotlet_hdr-140,timed_endpoints,21376
parrotlet_hdr-140,wire_length_um,2.15222e+06
parrotlet_hdr-140-eco,bench_mpixel_per_s,280.03
parrotlet_hdr-140-eco,bench_update_latency_cycles,15
parrotlet_hdr-140-eco,cell_area_um2,692854
parrotlet_hdr-140-eco,core_area_um2,3.0012e+06
parrotlet_hdr-140-eco,die_area_um2,3.07905e+06
parrotlet_hdr-140-eco,energy_per_pixel_nj,0.171945
parrotlet_hdr-140-eco,excepted_endpoints,544
parrotlet_hdr-140-eco,exceptions,12
parrotlet_hdr-140-eco,hold_slack_ns,0.047972
parrotlet_hdr-140-eco,max_delays_ns,7.142
parrotlet_hdr-140-eco,multicycles,3
parrotlet_hdr-140-eco,period_ns,7.142
parrotlet_hdr-140-eco,power_mw,48.1497
parrotlet_hdr-140-eco,setup_slack_ns,0.504225
parrotlet_hdr-140-eco,synth_cells,32461
parrotlet_hdr-140-eco,timed_endpoints,21376
parrotlet_hdr-140-eco,wire_length_um,2.15973e+06
parrotlet_hdr-compact,bench_mpixel_per_s,240.01
parrotlet_hdr-compact,bench_update_latency_cycles,15
parrotlet_hdr-compact,cell_area_um2,667213
parrotlet_hdr-compact,core_area_um2,2.40457e+06
parrotlet_hdr-compact,die_area_um2,2.47431e+06
parrotlet_hdr-compact,excepted_endpoints,18
parrotlet_hdr-compact,exceptions,6
parrotlet_hdr-compact,hold_slack_ns,0.078122
parrotlet_hdr-compact,max_delays_ns,8.333
parrotlet_hdr-compact,period_ns,8.333
parrotlet_hdr-compact,power_mw,40.8134
parrotlet_hdr-compact,setup_slack_ns,0.921609
parrotlet_hdr-compact,synth_cells,32530
parrotlet_hdr-compact,timed_endpoints,21380
parrotlet_hdr-compact,wire_length_um,2.18089e+06
parrotlet_hdr-compact-eco,bench_mpixel_per_s,240.01
parrotlet_hdr-compact-eco,bench_update_latency_cycles,15
parrotlet_hdr-compact-eco,cell_area_um2,667213
parrotlet_hdr-compact-eco,core_area_um2,2.40457e+06
parrotlet_hdr-compact-eco,die_area_um2,2.47431e+06
parrotlet_hdr-compact-eco,excepted_endpoints,18
parrotlet_hdr-compact-eco,exceptions,6
parrotlet_hdr-compact-eco,hold_slack_ns,0.078837
parrotlet_hdr-compact-eco,max_delays_ns,8.333
parrotlet_hdr-compact-eco,period_ns,8.333
parrotlet_hdr-compact-eco,power_mw,40.8352
parrotlet_hdr-compact-eco,setup_slack_ns,0.92159
parrotlet_hdr-compact-eco,synth_cells,32373
parrotlet_hdr-compact-eco,timed_endpoints,21380
parrotlet_hdr-compact-eco,wire_length_um,2.19065e+06
parrotlet_hdr-eco,bench_mpixel_per_s,240.01
parrotlet_hdr-eco,bench_update_latency_cycles,15
parrotlet_hdr-eco,cell_area_um2,664254
parrotlet_hdr-eco,core_area_um2,3.0012e+06
parrotlet_hdr-eco,die_area_um2,3.07905e+06
parrotlet_hdr-eco,excepted_endpoints,18
parrotlet_hdr-eco,exceptions,6
parrotlet_hdr-eco,hold_slack_ns,0.053606
parrotlet_hdr-eco,max_delays_ns,8.333
parrotlet_hdr-eco,period_ns,8.333
parrotlet_hdr-eco,power_mw,41.0859
parrotlet_hdr-eco,setup_slack_ns,0.729794
parrotlet_hdr-eco,synth_cells,32373
parrotlet_hdr-eco,timed_endpoints,21378
parrotlet_hdr-eco,wire_length_um,2.16015e+06
