name,figure,value
dufur,bench_steady_from_ns,58062
dufur,bench_steady_to_ns,276462
dufur,bench_tone_updates_per_frame,8
dufur,cell_area_um2,1.10256e+06
dufur,core_area_um2,2.91959e+06
dufur,die_area_um2,5.85156e+06
dufur,excepted_endpoints,17870
dufur,exceptions,16
dufur,hold_slack_ns,0.035122
dufur,max_delays_ns,7.272
dufur,period_ns,7.272
dufur,power_mw,58.5532
dufur,setup_slack_ns,0.366609
dufur,synth_cells,53980
dufur,timed_endpoints,56534
dufur,wire_length_um,3.12149e+06
