name,figure,value
pirita_demod,bench_burst_cycles,8712
pirita_demod,cell_area_um2,611560
pirita_demod,core_area_um2,2.56754e+06
pirita_demod,die_area_um2,2.63775e+06
pirita_demod,excepted_endpoints,9636
pirita_demod,exceptions,16
pirita_demod,hold_slack_ns,0.034962
pirita_demod,max_delays_ns,38
pirita_demod,period_ns,8.333
pirita_demod,power_mw,57.5554
pirita_demod,setup_slack_ns,1.36969
pirita_demod,synth_cells,31023
pirita_demod,timed_endpoints,29006
pirita_demod,wire_length_um,1.79373e+06
pirita_demod_140,bench_burst_cycles,8712
pirita_demod_140,cell_area_um2,611560
pirita_demod_140,core_area_um2,2.56754e+06
pirita_demod_140,die_area_um2,2.63775e+06
pirita_demod_140,excepted_endpoints,9636
pirita_demod_140,exceptions,16
pirita_demod_140,hold_slack_ns,0.034962
pirita_demod_140,max_delays_ns,37.1
pirita_demod_140,period_ns,7.142
pirita_demod_140,power_mw,67.0529
pirita_demod_140,setup_slack_ns,0.17869
pirita_demod_140,synth_cells,31023
pirita_demod_140,timed_endpoints,29006
pirita_demod_140,wire_length_um,1.79373e+06
pirita_demod_140_no_preamble,bench_burst_cycles,8712
pirita_demod_140_no_preamble,cell_area_um2,611560
pirita_demod_140_no_preamble,cells_added_unpaired,0
pirita_demod_140_no_preamble,core_area_um2,2.56754e+06
pirita_demod_140_no_preamble,die_area_um2,2.63775e+06
pirita_demod_140_no_preamble,excepted_endpoints,9646
pirita_demod_140_no_preamble,exceptions,16
pirita_demod_140_no_preamble,hold_slack_ns,0.034986
pirita_demod_140_no_preamble,max_delays_ns,37.1
pirita_demod_140_no_preamble,period_ns,7.142
pirita_demod_140_no_preamble,power_mw,67.1
pirita_demod_140_no_preamble,setup_slack_ns,0.18585
pirita_demod_140_no_preamble,synth_cells,31144
pirita_demod_140_no_preamble,timed_endpoints,29036
pirita_demod_140_no_preamble,wire_length_um,1.80336e+06
pirita_demod_no_preamble,bench_burst_cycles,8712
pirita_demod_no_preamble,cell_area_um2,611560
pirita_demod_no_preamble,cells_added_unpaired,0
pirita_demod_no_preamble,core_area_um2,2.56754e+06
pirita_demod_no_preamble,die_area_um2,2.63775e+06
pirita_demod_no_preamble,excepted_endpoints,9646
pirita_demod_no_preamble,exceptions,16
pirita_demod_no_preamble,hold_slack_ns,0.034986
pirita_demod_no_preamble,max_delays_ns,38
pirita_demod_no_preamble,period_ns,8.333
pirita_demod_no_preamble,power_mw,57.5958
pirita_demod_no_preamble,setup_slack_ns,1.37685
pirita_demod_no_preamble,synth_cells,31144
pirita_demod_no_preamble,timed_endpoints,29036
pirita_demod_no_preamble,wire_length_um,1.80336e+06
