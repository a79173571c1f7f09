name,figure,value
boomslang_dfe,bench_beats_per_kcycle,814.4
boomslang_dfe,bench_lookups_per_kcycle,1000
boomslang_dfe,bench_updates_per_kcycle,1999.9
boomslang_dfe,cell_area_um2,24674.1
boomslang_dfe,core_area_um2,77696.2
boomslang_dfe,die_area_um2,78979.3
boomslang_dfe,excepted_endpoints,13474
boomslang_dfe,exceptions,16
boomslang_dfe,hold_slack_ns,-0.050894
boomslang_dfe,max_delays_ns,11
boomslang_dfe,period_ns,1
boomslang_dfe,power_mw,148.601
boomslang_dfe,setup_slack_ns,-0.124304
boomslang_dfe,synth_cells,147046
boomslang_dfe,timed_endpoints,117582
boomslang_dfe,wire_length_um,1.40561e+06
