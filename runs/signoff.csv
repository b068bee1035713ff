name,figure,value
nusakan_xip,bench_beat_latency_cycles,2
nusakan_xip,bench_line_cycles,36
nusakan_xip,bench_release_latency_cycles,9
nusakan_xip,cell_area_um2,702160
nusakan_xip,core_area_um2,2.00571e+06
nusakan_xip,die_area_um2,2.06782e+06
nusakan_xip,excepted_endpoints,0
nusakan_xip,exceptions,4
nusakan_xip,hold_slack_ns,0.029989
nusakan_xip,period_ns,7.5
nusakan_xip,power_mw,28.5994
nusakan_xip,setup_slack_ns,0.017952
nusakan_xip,synth_cells,28547
nusakan_xip,timed_endpoints,20460
nusakan_xip,wire_length_um,3.09784e+06
nusakan_xip_ab,bench_beat_latency_cycles,2
nusakan_xip_ab,bench_line_cycles,36
nusakan_xip_ab,bench_release_latency_cycles,9
nusakan_xip_ab,cell_area_um2,729666
nusakan_xip_ab,core_area_um2,2.00571e+06
nusakan_xip_ab,die_area_um2,2.06782e+06
nusakan_xip_ab,excepted_endpoints,0
nusakan_xip_ab,exceptions,4
nusakan_xip_ab,hold_slack_ns,0.02593
nusakan_xip_ab,period_ns,7.5
nusakan_xip_ab,power_mw,28.0966
nusakan_xip_ab,setup_slack_ns,0.051133
nusakan_xip_ab,synth_cells,30970
nusakan_xip_ab,timed_endpoints,23626
nusakan_xip_ab,wire_length_um,3.25688e+06
