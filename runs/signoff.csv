name,figure,value
stripe_splitter,bench_row_cycles,342
stripe_splitter,bench_track_latency,12
stripe_splitter,cell_area_um2,8128.52
stripe_splitter,core_area_um2,19782.1
stripe_splitter,die_area_um2,21041.9
stripe_splitter,excepted_endpoints,476
stripe_splitter,exceptions,8
stripe_splitter,hold_slack_ns,0.005096
stripe_splitter,max_delays_ns,1
stripe_splitter,period_ns,1
stripe_splitter,power_mw,82.6845
stripe_splitter,setup_slack_ns,0.023284
stripe_splitter,synth_cells,59904
stripe_splitter,timed_endpoints,24880
stripe_splitter,wire_length_um,406605
stripe_splitter_16,bench_row_cycles,256
stripe_splitter_16,bench_track_latency,12
stripe_splitter_16,cell_area_um2,9754.89
stripe_splitter_16,core_area_um2,22870.8
stripe_splitter_16,die_area_um2,24223.8
stripe_splitter_16,excepted_endpoints,476
stripe_splitter_16,exceptions,8
stripe_splitter_16,hold_slack_ns,0.005423
stripe_splitter_16,max_delays_ns,1
stripe_splitter_16,period_ns,1
stripe_splitter_16,power_mw,87.2361
stripe_splitter_16,setup_slack_ns,0.040341
stripe_splitter_16,synth_cells,72886
stripe_splitter_16,timed_endpoints,27666
stripe_splitter_16,wire_length_um,484191
