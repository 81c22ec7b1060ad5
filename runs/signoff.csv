name,figure,value
idr_tile,bench_cycles,1501
idr_tile,bench_stream_slot_rate,1
idr_tile,cell_area_um2,3636.09
idr_tile,core_area_um2,4897.01
idr_tile,die_area_um2,5212.41
idr_tile,excepted_endpoints,0
idr_tile,exceptions,1
idr_tile,hold_slack_ns,0.010147
idr_tile,period_ns,0.7407
idr_tile,power_mw,10.9294
idr_tile,setup_slack_ns,0.025183
idr_tile,synth_cells,19302
idr_tile,timed_endpoints,25111
idr_tile,wire_length_um,120376
idr_tile_1450,bench_cycles,1501
idr_tile_1450,bench_stream_slot_rate,1
idr_tile_1450,cell_area_um2,3680.93
idr_tile_1450,core_area_um2,4973.53
idr_tile_1450,die_area_um2,5290.79
idr_tile_1450,excepted_endpoints,0
idr_tile_1450,exceptions,1
idr_tile_1450,hold_slack_ns,0.010744
idr_tile_1450,period_ns,0.6897
idr_tile_1450,power_mw,12.0356
idr_tile_1450,setup_slack_ns,0.024861
idr_tile_1450,synth_cells,19614
idr_tile_1450,timed_endpoints,25106
idr_tile_1450,wire_length_um,123406
idr_top,bench_cycles,1518
idr_top,bench_stream_slot_rate,1
idr_top,cell_area_um2,16165.1
idr_top,core_area_um2,83106
idr_top,die_area_um2,84434.5
idr_top,excepted_endpoints,0
idr_top,exceptions,2
idr_top,hold_slack_ns,0.008212
idr_top,period_ns,0.7407
idr_top,power_mw,232.178
idr_top,setup_slack_ns,0.032387
idr_top,synth_cells,72355
idr_top,timed_endpoints,93076
idr_top,wire_length_um,1.10264e+06
idr_top_1450,bench_cycles,1501
idr_top_1450,bench_stream_slot_rate,1
idr_top_1450,cell_area_um2,16745.9
idr_top_1450,core_area_um2,83106
idr_top_1450,die_area_um2,84434.5
idr_top_1450,excepted_endpoints,0
idr_top_1450,exceptions,1
idr_top_1450,hold_slack_ns,0.00739
idr_top_1450,period_ns,0.6897
idr_top_1450,power_mw,254.914
idr_top_1450,setup_slack_ns,0.013567
idr_top_1450,synth_cells,74093
idr_top_1450,timed_endpoints,118133
idr_top_1450,wire_length_um,1.13853e+06
idr_top_eco,bench_cycles,1501
idr_top_eco,bench_stream_slot_rate,1
idr_top_eco,cell_area_um2,17004.3
idr_top_eco,core_area_um2,83106
idr_top_eco,die_area_um2,84434.5
idr_top_eco,excepted_endpoints,0
idr_top_eco,exceptions,1
idr_top_eco,hold_slack_ns,0.013224
idr_top_eco,period_ns,0.7407
idr_top_eco,power_mw,236.195
idr_top_eco,setup_slack_ns,0.028849
idr_top_eco,synth_cells,73471
idr_top_eco,timed_endpoints,118133
idr_top_eco,wire_length_um,1.16516e+06
