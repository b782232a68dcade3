name,figure,value
amf_slice,bench_hit_latency_cycles,8
amf_slice,bench_hit_rate_milli,3989
amf_slice,bench_storm_from_ns,3543.6
amf_slice,bench_storm_to_ns,4793.1
amf_slice,cell_area_um2,5733.75
amf_slice,core_area_um2,13853.1
amf_slice,die_area_um2,14366.8
amf_slice,excepted_endpoints,0
amf_slice,exceptions,2
amf_slice,hold_slack_ns,0.009844
amf_slice,period_ns,0.833
amf_slice,power_mw,53.6265
amf_slice,setup_slack_ns,0.018114
amf_slice,synth_cells,26688
amf_slice,timed_endpoints,35592
amf_slice,wire_length_um,232605
amf_top,bench_hit_latency_cycles,8
amf_top,bench_hit_rate_milli,3989
amf_top,bench_storm_from_ns,3543.6
amf_top,bench_storm_to_ns,4793.1
amf_top,cell_area_um2,20813.2
amf_top,core_area_um2,211680
amf_top,die_area_um2,213714
amf_top,excepted_endpoints,380
amf_top,exceptions,15
amf_top,hold_slack_ns,0.011587
amf_top,max_delays_ns,0.833
amf_top,period_ns,0.833
amf_top,power_mw,463.333
amf_top,setup_slack_ns,0.003001
amf_top,synth_cells,76064
amf_top,timed_endpoints,137462
amf_top,wire_length_um,2.06944e+06
