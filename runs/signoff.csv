name,figure,value
shorebird_xpt,bench_cycles_per_word,1.6162
shorebird_xpt,bench_window_end_ns,266828
shorebird_xpt,bench_window_start_ns,177940
shorebird_xpt,cell_area_um2,3.14314e+06
shorebird_xpt,core_area_um2,8.65794e+06
shorebird_xpt,die_area_um2,8.78753e+06
shorebird_xpt,excepted_endpoints,24512
shorebird_xpt,exceptions,12
shorebird_xpt,hold_slack_ns,0.059637
shorebird_xpt,max_delays_ns,8.333
shorebird_xpt,period_ns,8.333
shorebird_xpt,power_mw,251.719
shorebird_xpt,setup_slack_ns,-2.72062
shorebird_xpt,synth_cells,101440
shorebird_xpt,timed_endpoints,257473
shorebird_xpt,wire_length_um,1.24852e+07
