name,figure,value
bcu,bench_cycles_per_coefficient,12
bcu,bench_virus_cycles,2304
bcu,bench_virus_from_ns,2218.75
bcu,bench_virus_input_beats,576
bcu,bench_virus_output_beats,2304
bcu,bench_virus_to_ns,4138.75
bcu,cell_area_um2,7531.11
bcu,core_area_um2,207007
bcu,die_area_um2,211109
bcu,excepted_endpoints,1058
bcu,exceptions,10
bcu,hold_slack_ns,0.002084
bcu,max_delays_ns,15.8333
bcu,period_ns,0.833334
bcu,power_mw,267.767
bcu,setup_slack_ns,0.00811
bcu,synth_cells,39700
bcu,timed_endpoints,59813
bcu,wire_length_um,489847
bcu_tile,bench_columns,3
bcu_tile,bench_first_output_cycles,24
bcu_tile,bench_virus_cycles,1140
bcu_tile,bench_virus_from_ns,89.655
bcu_tile,bench_virus_to_ns,1040.41
bcu_tile,cell_area_um2,4197.23
bcu_tile,core_area_um2,7243.46
bcu_tile,die_area_um2,7639.22
bcu_tile,excepted_endpoints,0
bcu_tile,exceptions,4
bcu_tile,hold_slack_ns,0.006895
bcu_tile,period_ns,0.833334
bcu_tile,power_mw,15.9587
bcu_tile,setup_slack_ns,0.022716
bcu_tile,synth_cells,29287
bcu_tile,tile_latency_over_columns,21
bcu_tile,timed_endpoints,9996
bcu_tile,wire_length_um,93304.4
