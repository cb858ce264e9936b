name,figure,value
stonecrop_fts,bench_cycles,3883
stonecrop_fts,bench_throughput_pct,100
stonecrop_fts,cell_area_um2,20335.1
stonecrop_fts,core_area_um2,37303
stonecrop_fts,die_area_um2,38174.9
stonecrop_fts,excepted_endpoints,454
stonecrop_fts,exceptions,26
stonecrop_fts,hold_slack_ns,0.002221
stonecrop_fts,max_delays_ns,4.441
stonecrop_fts,period_ns,0.941
stonecrop_fts,power_mw,129.955
stonecrop_fts,setup_slack_ns,0.005045
stonecrop_fts,synth_cells,136461
stonecrop_fts,timed_endpoints,127861
stonecrop_fts,wire_length_um,1.20818e+06
