name,figure,value
dufur,bench_steady_from_ns,58062
dufur,bench_steady_to_ns,276462
dufur,bench_tone_updates_per_frame,8
dufur,cell_area_um2,1.09745e+06
dufur,core_area_um2,2.91959e+06
dufur,die_area_um2,5.85156e+06
dufur,excepted_endpoints,17644
dufur,exceptions,16
dufur,hold_slack_ns,0.059507
dufur,max_delays_ns,7.272
dufur,period_ns,7.272
dufur,power_mw,54.7715
dufur,setup_slack_ns,0.558621
dufur,synth_cells,54176
dufur,timed_endpoints,55730
dufur,wire_length_um,3.18225e+06
dufur_150,bench_steady_from_ns,57942
dufur_150,bench_steady_to_ns,276342
dufur_150,bench_tone_updates_per_frame,8
dufur_150,cell_area_um2,1.11166e+06
dufur_150,core_area_um2,2.91959e+06
dufur_150,die_area_um2,5.85156e+06
dufur_150,excepted_endpoints,17644
dufur_150,exceptions,16
dufur_150,hold_slack_ns,0.056748
dufur_150,max_delays_ns,6.667
dufur_150,period_ns,6.667
dufur_150,power_mw,54.9072
dufur_150,setup_slack_ns,0.269194
dufur_150,synth_cells,56204
dufur_150,timed_endpoints,55730
dufur_150,wire_length_um,3.24286e+06
dufur_150_spare,bench_steady_from_ns,57942
dufur_150_spare,bench_steady_to_ns,276342
dufur_150_spare,bench_tone_updates_per_frame,8
dufur_150_spare,cell_area_um2,1.13297e+06
dufur_150_spare,core_area_um2,2.91959e+06
dufur_150_spare,die_area_um2,5.85156e+06
dufur_150_spare,excepted_endpoints,17644
dufur_150_spare,exceptions,16
dufur_150_spare,hold_slack_ns,0.056812
dufur_150_spare,max_delays_ns,6.667
dufur_150_spare,period_ns,6.667
dufur_150_spare,power_mw,54.9111
dufur_150_spare,setup_slack_ns,0.269166
dufur_150_spare,synth_cells,56204
dufur_150_spare,timed_endpoints,55730
dufur_150_spare,wire_length_um,3.25472e+06
dufur_spare,bench_steady_from_ns,58062
dufur_spare,bench_steady_to_ns,276462
dufur_spare,bench_tone_updates_per_frame,8
dufur_spare,cell_area_um2,1.11876e+06
dufur_spare,core_area_um2,2.91959e+06
dufur_spare,die_area_um2,5.85156e+06
dufur_spare,excepted_endpoints,17644
dufur_spare,exceptions,16
dufur_spare,hold_slack_ns,0.062055
dufur_spare,max_delays_ns,7.272
dufur_spare,period_ns,7.272
dufur_spare,power_mw,54.7751
dufur_spare,setup_slack_ns,0.558603
dufur_spare,synth_cells,54176
dufur_spare,timed_endpoints,55730
dufur_spare,wire_length_um,3.19294e+06
