name,figure,value
sce_lane-aligned,bench_cycles,8708
sce_lane-aligned,bench_data_words_per_kcycle,908.9
sce_lane-aligned,bench_first_byte_cycles,7
sce_lane-aligned,bench_offsets_words_per_kcycle,91.1
sce_lane-aligned,bench_words_per_kcycle,1000
sce_lane-aligned,cell_area_um2,4452.76
sce_lane-aligned,core_area_um2,13093.3
sce_lane-aligned,die_area_um2,13216.8
sce_lane-aligned,eco_cells,181
sce_lane-aligned,excepted_endpoints,0
sce_lane-aligned,exceptions,3
sce_lane-aligned,hold_slack_ns,0.011938
sce_lane-aligned,period_ns,1.176
sce_lane-aligned,power_mw,40.6247
sce_lane-aligned,setup_slack_ns,0.024814
sce_lane-aligned,synth_cells,19516
sce_lane-aligned,timed_endpoints,36773
sce_lane-aligned,wire_length_um,250722
sce_lane-base,bench_cycles,6857
sce_lane-base,bench_data_words_per_kcycle,911.6
sce_lane-base,bench_first_byte_cycles,7
sce_lane-base,bench_offsets_words_per_kcycle,88.4
sce_lane-base,bench_words_per_kcycle,1000
sce_lane-base,cell_area_um2,4433.09
sce_lane-base,core_area_um2,13093.3
sce_lane-base,die_area_um2,13216.8
sce_lane-base,excepted_endpoints,0
sce_lane-base,exceptions,3
sce_lane-base,hold_slack_ns,0.012028
sce_lane-base,period_ns,1.176
sce_lane-base,power_mw,40.6491
sce_lane-base,setup_slack_ns,0.097986
sce_lane-base,synth_cells,19223
sce_lane-base,timed_endpoints,36738
sce_lane-base,wire_length_um,247963
sce_top-aligned,bench_cycles,5322
sce_top-aligned,bench_data_words_per_kcycle,952
sce_top-aligned,bench_offsets_words_per_kcycle,48
sce_top-aligned,bench_steady_begin_ns,958.9
sce_top-aligned,bench_steady_end_ns,6105.1
sce_top-aligned,bench_words_per_kcycle,1000
sce_top-aligned,cell_area_um2,8604.58
sce_top-aligned,core_area_um2,180587
sce_top-aligned,die_area_um2,181533
sce_top-aligned,excepted_endpoints,36548
sce_top-aligned,exceptions,41
sce_top-aligned,hold_slack_ns,0.002979
sce_top-aligned,max_delays_ns,12.176
sce_top-aligned,period_ns,1.176
sce_top-aligned,power_mw,345.279
sce_top-aligned,setup_slack_ns,0.079574
sce_top-aligned,synth_cells,23425
sce_top-aligned,timed_endpoints,80746
sce_top-aligned,wire_length_um,1.39545e+06
sce_top-base,bench_cycles,5333
sce_top-base,bench_data_words_per_kcycle,950
sce_top-base,bench_offsets_words_per_kcycle,49
sce_top-base,bench_steady_begin_ns,939.9
sce_top-base,bench_steady_end_ns,5962.1
sce_top-base,bench_words_per_kcycle,1000
sce_top-base,cell_area_um2,8604.58
sce_top-base,core_area_um2,180587
sce_top-base,die_area_um2,181533
sce_top-base,excepted_endpoints,36548
sce_top-base,exceptions,41
sce_top-base,hold_slack_ns,0.00304
sce_top-base,max_delays_ns,12.176
sce_top-base,period_ns,1.176
sce_top-base,power_mw,345.324
sce_top-base,setup_slack_ns,0.079679
sce_top-base,synth_cells,23425
sce_top-base,timed_endpoints,80746
sce_top-base,wire_length_um,1.39545e+06
