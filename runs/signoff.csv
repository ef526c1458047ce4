name,figure,value
ixia_sfp,bench_stall_cycles_per_frame,293
ixia_sfp,cell_area_um2,701953
ixia_sfp,core_area_um2,4.87386e+06
ixia_sfp,die_area_um2,4.96975e+06
ixia_sfp,excepted_endpoints,5160
ixia_sfp,exceptions,10
ixia_sfp,hold_slack_ns,0.101171
ixia_sfp,max_delays_ns,12.5
ixia_sfp,period_ns,12.5
ixia_sfp,power_mw,96.9027
ixia_sfp,setup_slack_ns,0.515588
ixia_sfp,synth_cells,80145
ixia_sfp,timed_endpoints,48433
ixia_sfp,wire_length_um,2.87831e+06
