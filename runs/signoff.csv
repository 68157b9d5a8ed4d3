name,figure,value
sch_plane,bench_burst_delivered_pct,96.67
sch_plane,bench_hotspot_service_max_cycles,416
sch_plane,bench_latency_max_cycles,44
sch_plane,bench_uniform_delivered_pct,99.65
sch_plane,bench_window_end_ns,22561
sch_plane,bench_window_start_ns,2561
sch_plane,cell_area_um2,28734.1
sch_plane,core_area_um2,92946.8
sch_plane,die_area_um2,96040
sch_plane,excepted_endpoints,30804
sch_plane,exceptions,16
sch_plane,hold_slack_ns,-0.067024
sch_plane,max_delays_ns,6.25
sch_plane,period_ns,1.25
sch_plane,power_mw,119.871
sch_plane,setup_slack_ns,-0.135409
sch_plane,synth_cells,156035
sch_plane,timed_endpoints,133968
sch_plane,wire_length_um,1.6543e+06
