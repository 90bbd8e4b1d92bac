name,figure,value
emei_rpt,bench_busy_end_ns,110126
emei_rpt,bench_busy_start_ns,92375.6
emei_rpt,bench_cycles_per_kpixel,1001
emei_rpt,bench_idle_end_ns,164454
emei_rpt,bench_idle_start_ns,161631
emei_rpt,bench_turnaround_cycles,736
emei_rpt,cell_area_um2,15637.8
emei_rpt,core_area_um2,54247.9
emei_rpt,die_area_um2,58467.4
emei_rpt,excepted_endpoints,9138
emei_rpt,exceptions,18
emei_rpt,hold_slack_ns,0.004138
emei_rpt,max_delays_ns,10.941
emei_rpt,period_ns,0.941
emei_rpt,power_mw,110.703
emei_rpt,setup_slack_ns,0.03038
emei_rpt,synth_cells,97786
emei_rpt,timed_endpoints,70934
emei_rpt,wire_length_um,763911
