name,figure,value
emei_rpt,bench_busy_end_ns,108833
emei_rpt,bench_busy_start_ns,91083.6
emei_rpt,bench_cycles_per_kpixel,1001
emei_rpt,bench_idle_end_ns,163124
emei_rpt,bench_idle_start_ns,160301
emei_rpt,bench_turnaround_cycles,730
emei_rpt,cell_area_um2,16140.2
emei_rpt,core_area_um2,54252.1
emei_rpt,die_area_um2,58463.2
emei_rpt,excepted_endpoints,8939
emei_rpt,exceptions,17
emei_rpt,hold_slack_ns,-0.012099
emei_rpt,max_delays_ns,10.941
emei_rpt,period_ns,0.941
emei_rpt,power_mw,112.557
emei_rpt,setup_slack_ns,0.005245
emei_rpt,synth_cells,95174
emei_rpt,timed_endpoints,69099
emei_rpt,wire_length_um,698453
