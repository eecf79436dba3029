name,figure,value
vtx_engine,bench_event_cycles,656
vtx_engine,bench_latency_cycles,1728
vtx_engine,bench_strip_loop_cycles,32
vtx_engine,cell_area_um2,15104.2
vtx_engine,core_area_um2,33032.4
vtx_engine,die_area_um2,34721.4
vtx_engine,die_aspect,2
vtx_engine,excepted_endpoints,221
vtx_engine,exceptions,14
vtx_engine,hold_slack_ns,0.003008
vtx_engine,max_delays_ns,1
vtx_engine,period_ns,1.0395
vtx_engine,power_mw,47.3958
vtx_engine,setup_slack_ns,0.012384
vtx_engine,synth_cells,102974
vtx_engine,timed_endpoints,42062
vtx_engine,wire_length_um,543271
vtx_engine_b,bench_event_cycles,656
vtx_engine_b,bench_latency_cycles,1728
vtx_engine_b,bench_strip_loop_cycles,32
vtx_engine_b,cell_area_um2,15228.5
vtx_engine_b,core_area_um2,33032.4
vtx_engine_b,die_area_um2,34721.4
vtx_engine_b,die_aspect,2
vtx_engine_b,eco_share,0.013569
vtx_engine_b,excepted_endpoints,221
vtx_engine_b,exceptions,14
vtx_engine_b,hold_slack_ns,0.003806
vtx_engine_b,max_delays_ns,1
vtx_engine_b,period_ns,1.0395
vtx_engine_b,power_mw,47.4279
vtx_engine_b,setup_slack_ns,0.000288
vtx_engine_b,synth_cells,102974
vtx_engine_b,timed_endpoints,42062
vtx_engine_b,wire_length_um,545424
