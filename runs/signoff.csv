name,figure,value
rotondo_hqs-base,bench_cycles,13339
rotondo_hqs-base,bench_dispatch_rate_pct,100
rotondo_hqs-base,bench_doorbell_rate_pct,100
rotondo_hqs-base,bench_latency_cycles,9
rotondo_hqs-base,bench_lone_dispatch_rate_pct,100
rotondo_hqs-base,bench_window_end_ns,8070.3
rotondo_hqs-base,bench_window_fetches,26
rotondo_hqs-base,bench_window_saves,25
rotondo_hqs-base,bench_window_start_ns,5401.5
rotondo_hqs-base,cell_area_um2,17149.9
rotondo_hqs-base,core_area_um2,38145.9
rotondo_hqs-base,die_area_um2,39366
rotondo_hqs-base,excepted_endpoints,4
rotondo_hqs-base,exceptions,6
rotondo_hqs-base,hold_slack_ns,-0.027006
rotondo_hqs-base,max_delays_ns,1.111
rotondo_hqs-base,period_ns,1.111
rotondo_hqs-base,power_mw,79.6021
rotondo_hqs-base,setup_slack_ns,-0.20376
rotondo_hqs-base,synth_cells,102367
rotondo_hqs-base,timed_endpoints,66636
rotondo_hqs-base,wire_length_um,1.42947e+06
