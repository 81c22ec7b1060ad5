name,figure,value
idr_tile,bench_cycles,1518
idr_tile,bench_stream_slot_rate,1
idr_tile,cell_area_um2,3627.27
idr_tile,core_area_um2,4897.01
idr_tile,die_area_um2,5212.41
idr_tile,excepted_endpoints,0
idr_tile,exceptions,2
idr_tile,hold_slack_ns,0.007489
idr_tile,period_ns,0.7407
idr_tile,power_mw,10.7974
idr_tile,setup_slack_ns,0.027726
idr_tile,synth_cells,19302
idr_tile,timed_endpoints,20110
idr_tile,wire_length_um,120607
idr_tile_1450,bench_cycles,1518
idr_tile_1450,bench_stream_slot_rate,1
idr_tile_1450,cell_area_um2,3675.41
idr_tile_1450,core_area_um2,4973.53
idr_tile_1450,die_area_um2,5290.79
idr_tile_1450,excepted_endpoints,0
idr_tile_1450,exceptions,2
idr_tile_1450,hold_slack_ns,0.00957
idr_tile_1450,period_ns,0.6897
idr_tile_1450,power_mw,12.0649
idr_tile_1450,setup_slack_ns,0.029055
idr_tile_1450,synth_cells,19614
idr_tile_1450,timed_endpoints,20106
idr_tile_1450,wire_length_um,129510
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
idr_top_1450,bench_cycles,1518
idr_top_1450,bench_stream_slot_rate,1
idr_top_1450,cell_area_um2,16371.8
idr_top_1450,core_area_um2,83106
idr_top_1450,die_area_um2,84434.5
idr_top_1450,excepted_endpoints,0
idr_top_1450,exceptions,2
idr_top_1450,hold_slack_ns,0.012045
idr_top_1450,period_ns,0.6897
idr_top_1450,power_mw,253.89
idr_top_1450,setup_slack_ns,0.003198
idr_top_1450,synth_cells,72703
idr_top_1450,timed_endpoints,93076
idr_top_1450,wire_length_um,1.1437e+06
idr_top_eco,bench_cycles,1518
idr_top_eco,bench_stream_slot_rate,1
idr_top_eco,cell_area_um2,16173.7
idr_top_eco,core_area_um2,83106
idr_top_eco,die_area_um2,84434.5
idr_top_eco,excepted_endpoints,0
idr_top_eco,exceptions,2
idr_top_eco,hold_slack_ns,0.008212
idr_top_eco,period_ns,0.7407
idr_top_eco,power_mw,232.194
idr_top_eco,setup_slack_ns,0.031008
idr_top_eco,synth_cells,72408
idr_top_eco,timed_endpoints,93076
idr_top_eco,wire_length_um,1.10481e+06
