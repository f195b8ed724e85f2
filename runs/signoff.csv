name,figure,value
mdf_tile,bench_latency_cycles,7
mdf_tile,bench_port_gbps,34.006
mdf_tile,bench_virus_end_ns,28734.8
mdf_tile,bench_virus_start_ns,9914.85
mdf_tile,cell_area_um2,4566.21
mdf_tile,core_area_um2,7056.14
mdf_tile,die_area_um2,7446.88
mdf_tile,excepted_endpoints,0
mdf_tile,exceptions,2
mdf_tile,hold_slack_ns,0.006007
mdf_tile,period_ns,0.941
mdf_tile,power_mw,15.9632
mdf_tile,setup_slack_ns,0.101187
mdf_tile,synth_cells,34223
mdf_tile,timed_endpoints,19192
mdf_tile,wire_length_um,170524
mdf_top,bench_latency_cycles,7
mdf_top,bench_port_gbps,34.006
mdf_top,bench_virus_end_ns,28734.8
mdf_top,bench_virus_start_ns,9914.85
mdf_top,cell_area_um2,2740.97
mdf_top,core_area_um2,87437.3
mdf_top,die_area_um2,88366
mdf_top,excepted_endpoints,264
mdf_top,exceptions,21
mdf_top,hold_slack_ns,0.006085
mdf_top,max_delays_ns,13.441
mdf_top,period_ns,0.941
mdf_top,power_mw,151.774
mdf_top,setup_slack_ns,0.042577
mdf_top,synth_cells,9643
mdf_top,timed_endpoints,25536
mdf_top,wire_length_um,646483
