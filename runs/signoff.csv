name,figure,value
pseq,bench_bist_cycles,10370
pseq,bench_bist_end_ns,103783
pseq,bench_bist_start_ns,1183
pseq,bench_cycles,4060
pseq,bench_playback_end_ns,116580
pseq,bench_playback_start_ns,75990
pseq,bench_vectors_per_1000_cycles,1000
pseq,cell_area_um2,832053
pseq,core_area_um2,5.00652e+06
pseq,die_area_um2,5.1015e+06
pseq,excepted_endpoints,18648
pseq,exceptions,17
pseq,hold_slack_ns,0.109863
pseq,max_delays_ns,10
pseq,period_ns,10
pseq,power_mw,61.0852
pseq,setup_slack_ns,1.52358
pseq,synth_cells,32681
pseq,timed_endpoints,88436
pseq,wire_length_um,4.16541e+06
pseq_125,bench_bist_cycles,10344
pseq_125,bench_bist_end_ns,82835
pseq_125,bench_bist_start_ns,1183
pseq_125,bench_cycles,4060
pseq_125,bench_playback_end_ns,100936
pseq_125,bench_playback_start_ns,68464
pseq_125,bench_vectors_per_1000_cycles,1000
pseq_125,cell_area_um2,832053
pseq_125,core_area_um2,5.00652e+06
pseq_125,die_area_um2,5.1015e+06
pseq_125,excepted_endpoints,18648
pseq_125,exceptions,17
pseq_125,hold_slack_ns,0.109863
pseq_125,max_delays_ns,18
pseq_125,period_ns,8
pseq_125,power_mw,75.974
pseq_125,setup_slack_ns,0.24068
pseq_125,synth_cells,32681
pseq_125,timed_endpoints,88436
pseq_125,wire_length_um,4.16541e+06
pseq_eco,bench_bist_cycles,10370
pseq_eco,bench_bist_end_ns,103783
pseq_eco,bench_bist_start_ns,1183
pseq_eco,bench_cycles,4060
pseq_eco,bench_playback_end_ns,116580
pseq_eco,bench_playback_start_ns,75990
pseq_eco,bench_vectors_per_1000_cycles,1000
pseq_eco,cell_area_um2,832053
pseq_eco,core_area_um2,5.00652e+06
pseq_eco,die_area_um2,5.1015e+06
pseq_eco,excepted_endpoints,18654
pseq_eco,exceptions,17
pseq_eco,hold_slack_ns,0.109863
pseq_eco,max_delays_ns,10
pseq_eco,period_ns,10
pseq_eco,power_mw,61.0933
pseq_eco,setup_slack_ns,1.52248
pseq_eco,synth_cells,32630
pseq_eco,timed_endpoints,88444
pseq_eco,wire_length_um,4.16159e+06
pseq_eco_125,bench_bist_cycles,10344
pseq_eco_125,bench_bist_end_ns,82835
pseq_eco_125,bench_bist_start_ns,1183
pseq_eco_125,bench_cycles,4060
pseq_eco_125,bench_playback_end_ns,100936
pseq_eco_125,bench_playback_start_ns,68464
pseq_eco_125,bench_vectors_per_1000_cycles,1000
pseq_eco_125,cell_area_um2,832053
pseq_eco_125,core_area_um2,5.00652e+06
pseq_eco_125,die_area_um2,5.1015e+06
pseq_eco_125,excepted_endpoints,18654
pseq_eco_125,exceptions,17
pseq_eco_125,hold_slack_ns,0.109863
pseq_eco_125,max_delays_ns,18
pseq_eco_125,period_ns,8
pseq_eco_125,power_mw,75.9809
pseq_eco_125,setup_slack_ns,0.241704
pseq_eco_125,synth_cells,32630
pseq_eco_125,timed_endpoints,88444
pseq_eco_125,wire_length_um,4.16159e+06
pseq_sram_hold,bench_bist_cycles,10370
pseq_sram_hold,bench_bist_end_ns,103783
pseq_sram_hold,bench_bist_start_ns,1183
pseq_sram_hold,bench_cycles,4060
pseq_sram_hold,bench_playback_end_ns,116580
pseq_sram_hold,bench_playback_start_ns,75990
pseq_sram_hold,bench_vectors_per_1000_cycles,1000
pseq_sram_hold,cell_area_um2,781094
pseq_sram_hold,core_area_um2,5.00652e+06
pseq_sram_hold,die_area_um2,5.1015e+06
pseq_sram_hold,excepted_endpoints,16450
pseq_sram_hold,exceptions,18
pseq_sram_hold,hold_slack_ns,0.076991
pseq_sram_hold,max_delays_ns,10
pseq_sram_hold,period_ns,10
pseq_sram_hold,power_mw,71.6595
pseq_sram_hold,setup_slack_ns,1.99687
pseq_sram_hold,synth_cells,31469
pseq_sram_hold,timed_endpoints,79564
pseq_sram_hold,wire_length_um,3.98048e+06
