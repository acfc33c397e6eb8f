name,figure,value
parrotlet_hdr,bench_mpixel_per_s,240.01
parrotlet_hdr,bench_update_latency_cycles,15
parrotlet_hdr,cell_area_um2,638005
parrotlet_hdr,core_area_um2,3.0012e+06
parrotlet_hdr,die_area_um2,3.07905e+06
parrotlet_hdr,excepted_endpoints,26
parrotlet_hdr,exceptions,6
parrotlet_hdr,hold_slack_ns,0.053992
parrotlet_hdr,max_delays_ns,8.333
parrotlet_hdr,period_ns,8.333
parrotlet_hdr,power_mw,41.0045
parrotlet_hdr,setup_slack_ns,1.09057
parrotlet_hdr,synth_cells,32019
parrotlet_hdr,timed_endpoints,21483
parrotlet_hdr,wire_length_um,2.08799e+06
