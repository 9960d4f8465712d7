name,figure,value
sce_lane-aligned,bench_columns_with_short_words,0
sce_lane-aligned,bench_cycles,12292
sce_lane-aligned,bench_data_words_per_kcycle,860.1
sce_lane-aligned,bench_first_byte_cycles,7
sce_lane-aligned,bench_offsets_words_per_kcycle,139.9
sce_lane-aligned,bench_words_per_kcycle,1000
sce_lane-aligned,cell_area_um2,4590
sce_lane-aligned,core_area_um2,13093.3
sce_lane-aligned,die_area_um2,13216.8
sce_lane-aligned,eco_cells,216
sce_lane-aligned,excepted_endpoints,0
sce_lane-aligned,exceptions,3
sce_lane-aligned,hold_slack_ns,0.011133
sce_lane-aligned,period_ns,1.176
sce_lane-aligned,power_mw,40.6469
sce_lane-aligned,setup_slack_ns,0.029785
sce_lane-aligned,synth_cells,20389
sce_lane-aligned,timed_endpoints,36833
sce_lane-aligned,wire_length_um,273552
sce_lane-base,bench_columns_with_short_words,0
sce_lane-base,bench_cycles,10458
sce_lane-base,bench_data_words_per_kcycle,859.9
sce_lane-base,bench_first_byte_cycles,7
sce_lane-base,bench_offsets_words_per_kcycle,140.1
sce_lane-base,bench_words_per_kcycle,1000
sce_lane-base,cell_area_um2,4567.27
sce_lane-base,core_area_um2,13093.3
sce_lane-base,die_area_um2,13216.8
sce_lane-base,excepted_endpoints,0
sce_lane-base,exceptions,3
sce_lane-base,hold_slack_ns,0.011081
sce_lane-base,period_ns,1.176
sce_lane-base,power_mw,40.672
sce_lane-base,setup_slack_ns,0.104348
sce_lane-base,synth_cells,20191
sce_lane-base,timed_endpoints,36798
sce_lane-base,wire_length_um,270575
sce_top-aligned,bench_cycles,5299
sce_top-aligned,bench_data_words_per_kcycle,952
sce_top-aligned,bench_offsets_words_per_kcycle,48
sce_top-aligned,bench_steady_begin_ns,958.9
sce_top-aligned,bench_steady_end_ns,6078.1
sce_top-aligned,bench_words_per_kcycle,1000
sce_top-aligned,cell_area_um2,8692.2
sce_top-aligned,core_area_um2,180587
sce_top-aligned,die_area_um2,181533
sce_top-aligned,excepted_endpoints,36552
sce_top-aligned,exceptions,41
sce_top-aligned,hold_slack_ns,0.011543
sce_top-aligned,max_delays_ns,12.176
sce_top-aligned,period_ns,1.176
sce_top-aligned,power_mw,345.362
sce_top-aligned,setup_slack_ns,0.040122
sce_top-aligned,synth_cells,23483
sce_top-aligned,timed_endpoints,80751
sce_top-aligned,wire_length_um,1.41445e+06
sce_top-base,bench_cycles,5306
sce_top-base,bench_data_words_per_kcycle,951
sce_top-base,bench_offsets_words_per_kcycle,49
sce_top-base,bench_steady_begin_ns,939.9
sce_top-base,bench_steady_end_ns,5944.1
sce_top-base,bench_words_per_kcycle,1000
sce_top-base,cell_area_um2,8692.2
sce_top-base,core_area_um2,180587
sce_top-base,die_area_um2,181533
sce_top-base,excepted_endpoints,36552
sce_top-base,exceptions,41
sce_top-base,hold_slack_ns,0.011543
sce_top-base,max_delays_ns,12.176
sce_top-base,period_ns,1.176
sce_top-base,power_mw,345.434
sce_top-base,setup_slack_ns,0.040122
sce_top-base,synth_cells,23483
sce_top-base,timed_endpoints,80751
sce_top-base,wire_length_um,1.41445e+06
