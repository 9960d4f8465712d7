name,figure,value
sce_lane-aligned,bench_columns_with_short_words,0
sce_lane-aligned,bench_cycles,13712
sce_lane-aligned,bench_data_words_per_kcycle,859.4
sce_lane-aligned,bench_first_byte_cycles,7
sce_lane-aligned,bench_offsets_words_per_kcycle,140.6
sce_lane-aligned,bench_words_per_kcycle,1000
sce_lane-aligned,cell_area_um2,4521.84
sce_lane-aligned,core_area_um2,13093.3
sce_lane-aligned,die_area_um2,13216.8
sce_lane-aligned,eco_cells,215
sce_lane-aligned,excepted_endpoints,0
sce_lane-aligned,exceptions,3
sce_lane-aligned,hold_slack_ns,0.003583
sce_lane-aligned,period_ns,1.176
sce_lane-aligned,power_mw,40.577
sce_lane-aligned,setup_slack_ns,0.028211
sce_lane-aligned,synth_cells,20156
sce_lane-aligned,timed_endpoints,36158
sce_lane-aligned,wire_length_um,268265
sce_lane-base,bench_columns_with_short_words,0
sce_lane-base,bench_cycles,12003
sce_lane-base,bench_data_words_per_kcycle,838.4
sce_lane-base,bench_first_byte_cycles,6
sce_lane-base,bench_offsets_words_per_kcycle,161.6
sce_lane-base,bench_words_per_kcycle,1000
sce_lane-base,cell_area_um2,4875.55
sce_lane-base,core_area_um2,13093.3
sce_lane-base,die_area_um2,13216.8
sce_lane-base,excepted_endpoints,0
sce_lane-base,exceptions,3
sce_lane-base,hold_slack_ns,0.007693
sce_lane-base,period_ns,1.176
sce_lane-base,power_mw,40.7957
sce_lane-base,setup_slack_ns,0.078024
sce_lane-base,synth_cells,22849
sce_lane-base,timed_endpoints,36494
sce_lane-base,wire_length_um,281005
sce_top-aligned,bench_cycles,6126
sce_top-aligned,bench_data_words_per_kcycle,948
sce_top-aligned,bench_offsets_words_per_kcycle,52
sce_top-aligned,bench_steady_begin_ns,958.9
sce_top-aligned,bench_steady_end_ns,7052.1
sce_top-aligned,bench_words_per_kcycle,1000
sce_top-aligned,cell_area_um2,8710.91
sce_top-aligned,core_area_um2,180587
sce_top-aligned,die_area_um2,181533
sce_top-aligned,excepted_endpoints,36552
sce_top-aligned,exceptions,41
sce_top-aligned,hold_slack_ns,0.012561
sce_top-aligned,max_delays_ns,12.176
sce_top-aligned,period_ns,1.176
sce_top-aligned,power_mw,345.414
sce_top-aligned,setup_slack_ns,0.018569
sce_top-aligned,synth_cells,23328
sce_top-aligned,timed_endpoints,80751
sce_top-aligned,wire_length_um,1.39638e+06
sce_top-base,bench_cycles,6133
sce_top-base,bench_data_words_per_kcycle,947
sce_top-base,bench_offsets_words_per_kcycle,53
sce_top-base,bench_steady_begin_ns,938.9
sce_top-base,bench_steady_end_ns,6917.1
sce_top-base,bench_words_per_kcycle,1000
sce_top-base,cell_area_um2,8847.58
sce_top-base,core_area_um2,180587
sce_top-base,die_area_um2,181533
sce_top-base,excepted_endpoints,36552
sce_top-base,exceptions,41
sce_top-base,hold_slack_ns,0.016785
sce_top-base,max_delays_ns,12.176
sce_top-base,period_ns,1.176
sce_top-base,power_mw,347.625
sce_top-base,setup_slack_ns,0.014533
sce_top-base,synth_cells,23510
sce_top-base,timed_endpoints,80751
sce_top-base,wire_length_um,1.39685e+06
