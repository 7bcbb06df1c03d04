name,figure,value
dufur,bench_steady_from_ns,58062
dufur,bench_steady_to_ns,276462
dufur,bench_tone_updates_per_frame,8
dufur,cell_area_um2,1.09974e+06
dufur,core_area_um2,2.91959e+06
dufur,die_area_um2,5.85156e+06
dufur,excepted_endpoints,17636
dufur,exceptions,16
dufur,hold_slack_ns,0.045633
dufur,max_delays_ns,7.272
dufur,period_ns,7.272
dufur,power_mw,54.3351
dufur,setup_slack_ns,0.475793
dufur,synth_cells,53876
dufur,timed_endpoints,55740
dufur,wire_length_um,3.1882e+06
