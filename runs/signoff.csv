name,figure,value
ixia_sfp,bench_stall_cycles_per_frame,293
ixia_sfp,cell_area_um2,706272
ixia_sfp,core_area_um2,4.87386e+06
ixia_sfp,die_area_um2,4.96975e+06
ixia_sfp,excepted_endpoints,5186
ixia_sfp,exceptions,10
ixia_sfp,hold_slack_ns,0.119637
ixia_sfp,max_delays_ns,12.5
ixia_sfp,period_ns,12.5
ixia_sfp,power_mw,97.8913
ixia_sfp,setup_slack_ns,0.367436
ixia_sfp,synth_cells,80221
ixia_sfp,timed_endpoints,48574
ixia_sfp,wire_length_um,2.88098e+06
ixia_sfp_eco,bench_stall_cycles_per_frame,293
ixia_sfp_eco,cell_area_um2,708904
ixia_sfp_eco,core_area_um2,4.87386e+06
ixia_sfp_eco,die_area_um2,4.96975e+06
ixia_sfp_eco,eco_cells,239
ixia_sfp_eco,excepted_endpoints,5192
ixia_sfp_eco,exceptions,10
ixia_sfp_eco,hold_slack_ns,0.093467
ixia_sfp_eco,max_delays_ns,12.5
ixia_sfp_eco,period_ns,12.5
ixia_sfp_eco,power_mw,97.7098
ixia_sfp_eco,setup_slack_ns,0.420522
ixia_sfp_eco,synth_cells,80177
ixia_sfp_eco,timed_endpoints,48581
ixia_sfp_eco,wire_length_um,2.94156e+06
ixia_sfp_flight,bench_stall_cycles_per_frame,293
ixia_sfp_flight,cell_area_um2,706272
ixia_sfp_flight,core_area_um2,4.87386e+06
ixia_sfp_flight,die_area_um2,4.96975e+06
ixia_sfp_flight,excepted_endpoints,5192
ixia_sfp_flight,exceptions,10
ixia_sfp_flight,hold_slack_ns,0.119742
ixia_sfp_flight,max_delays_ns,12.5
ixia_sfp_flight,period_ns,12.5
ixia_sfp_flight,power_mw,97.9021
ixia_sfp_flight,setup_slack_ns,0.366528
ixia_sfp_flight,synth_cells,80194
ixia_sfp_flight,timed_endpoints,48582
ixia_sfp_flight,wire_length_um,2.89821e+06
