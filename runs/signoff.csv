name,figure,value
pirita_demod,bench_burst_cycles,8712
pirita_demod,cell_area_um2,612061
pirita_demod,core_area_um2,2.56754e+06
pirita_demod,die_area_um2,2.63775e+06
pirita_demod,excepted_endpoints,9720
pirita_demod,exceptions,16
pirita_demod,hold_slack_ns,0.023406
pirita_demod,max_delays_ns,38
pirita_demod,period_ns,8.333
pirita_demod,power_mw,46.0791
pirita_demod,setup_slack_ns,1.46595
pirita_demod,synth_cells,31190
pirita_demod,timed_endpoints,29107
pirita_demod,wire_length_um,1.85127e+06
pirita_demod_140,bench_burst_cycles,8712
pirita_demod_140,cell_area_um2,612061
pirita_demod_140,core_area_um2,2.56754e+06
pirita_demod_140,die_area_um2,2.63775e+06
pirita_demod_140,excepted_endpoints,9720
pirita_demod_140,exceptions,16
pirita_demod_140,hold_slack_ns,0.023406
pirita_demod_140,max_delays_ns,37.1
pirita_demod_140,period_ns,7.142
pirita_demod_140,power_mw,53.7056
pirita_demod_140,setup_slack_ns,0.274954
pirita_demod_140,synth_cells,31190
pirita_demod_140,timed_endpoints,29107
pirita_demod_140,wire_length_um,1.85127e+06
