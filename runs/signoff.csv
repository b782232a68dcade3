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
amf_top,cell_area_um2,20664.4
amf_top,core_area_um2,211680
amf_top,die_area_um2,213714
amf_top,excepted_endpoints,380
amf_top,exceptions,15
amf_top,hold_slack_ns,0.002214
amf_top,max_delays_ns,0.833
amf_top,period_ns,0.833
amf_top,power_mw,33.9409
amf_top,setup_slack_ns,-0.016114
amf_top,synth_cells,76205
amf_top,timed_endpoints,138794
amf_top,wire_length_um,2.05313e+06
