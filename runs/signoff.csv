name,figure,value
shorebird_xpt,bench_cycles_per_word,1.6162
shorebird_xpt,bench_window_end_ns,266828
shorebird_xpt,bench_window_start_ns,177940
shorebird_xpt,cell_area_um2,3.12346e+06
shorebird_xpt,core_area_um2,8.65794e+06
shorebird_xpt,die_area_um2,8.78753e+06
shorebird_xpt,excepted_endpoints,24504
shorebird_xpt,exceptions,12
shorebird_xpt,hold_slack_ns,0.063892
shorebird_xpt,max_delays_ns,8.333
shorebird_xpt,period_ns,8.333
shorebird_xpt,power_mw,248.207
shorebird_xpt,setup_slack_ns,-1.90731
shorebird_xpt,synth_cells,101440
shorebird_xpt,timed_endpoints,253398
shorebird_xpt,wire_length_um,1.24406e+07
