name,figure,value
shorebird_xpt,bench_cycles_per_word,1.6162
shorebird_xpt,bench_window_end_ns,266828
shorebird_xpt,bench_window_start_ns,177940
shorebird_xpt,cell_area_um2,3.09665e+06
shorebird_xpt,core_area_um2,7.3944e+06
shorebird_xpt,die_area_um2,7.51421e+06
shorebird_xpt,excepted_endpoints,21106
shorebird_xpt,exceptions,13
shorebird_xpt,hold_slack_ns,-0.16684
shorebird_xpt,max_delays_ns,8.333
shorebird_xpt,period_ns,8.333
shorebird_xpt,setup_slack_ns,-1.09233
shorebird_xpt,synth_cells,93693
shorebird_xpt,timed_endpoints,193215
shorebird_xpt,wire_length_um,1.27082e+07
