name,figure,value
boomslang_dfe,bench_beats_per_kcycle,823.6
boomslang_dfe,bench_live_lines_per_data_beat,0.814
boomslang_dfe,bench_lookups_per_kcycle,1000
boomslang_dfe,bench_updates_per_kcycle,2000
boomslang_dfe,cell_area_um2,23637.2
boomslang_dfe,core_area_um2,76002.6
boomslang_dfe,die_area_um2,77271.7
boomslang_dfe,excepted_endpoints,13400
boomslang_dfe,exceptions,16
boomslang_dfe,hold_slack_ns,0.004294
boomslang_dfe,max_delays_ns,11
boomslang_dfe,period_ns,1
boomslang_dfe,power_mw,152.774
boomslang_dfe,setup_slack_ns,0.007488
boomslang_dfe,synth_cells,148279
boomslang_dfe,timed_endpoints,108986
boomslang_dfe,wire_length_um,1.41728e+06
boomslang_dfe_strip,bench_beats_per_kcycle,823.6
boomslang_dfe_strip,bench_live_lines_per_data_beat,0.814
boomslang_dfe_strip,bench_lookups_per_kcycle,1000
boomslang_dfe_strip,bench_updates_per_kcycle,2000
boomslang_dfe_strip,cell_area_um2,23795.4
boomslang_dfe_strip,core_area_um2,76002.6
boomslang_dfe_strip,die_area_um2,77271.7
boomslang_dfe_strip,excepted_endpoints,13400
boomslang_dfe_strip,exceptions,16
boomslang_dfe_strip,hold_slack_ns,0.006024
boomslang_dfe_strip,max_delays_ns,11
boomslang_dfe_strip,period_ns,1
boomslang_dfe_strip,power_mw,153.327
boomslang_dfe_strip,setup_slack_ns,0.004289
boomslang_dfe_strip,synth_cells,148279
boomslang_dfe_strip,timed_endpoints,108986
boomslang_dfe_strip,wire_length_um,1.42541e+06
