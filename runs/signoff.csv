name,figure,value
bm_bank,cell_area_um2,3789.5
bm_bank,core_area_um2,16236.3
bm_bank,die_area_um2,16858
bm_bank,excepted_endpoints,0
bm_bank,exceptions,1
bm_bank,hold_slack_ns,0.004433
bm_bank,period_ns,0.943
bm_bank,power_mw,52.1164
bm_bank,setup_slack_ns,0.017569
bm_bank,synth_cells,16416
bm_bank,timed_endpoints,20693
bm_bank,wire_length_um,276916
burin_bm,bench_cycles,24118
burin_bm,bench_half_rate_over_bound_min,1
burin_bm,bench_idle_latency_cycles,21
burin_bm,bench_one_beat_rate_min,1
burin_bm,bench_port_rate_min,0.9984
burin_bm,bench_rx_share_rate_min,0.9977
burin_bm,bench_short_rate_min,1
burin_bm,cell_area_um2,14215.2
burin_bm,core_area_um2,135922
burin_bm,die_area_um2,137564
burin_bm,excepted_endpoints,300
burin_bm,exceptions,9
burin_bm,hold_slack_ns,-0.016901
burin_bm,max_delays_ns,0.943
burin_bm,period_ns,0.943
burin_bm,power_mw,283.704
burin_bm,setup_slack_ns,-0.229967
burin_bm,synth_cells,65054
burin_bm,timed_endpoints,104318
burin_bm,wire_length_um,1.56959e+06
