name,figure,value
pirita_demod,bench_burst_cycles,8712
pirita_demod,cell_area_um2,583094
pirita_demod,core_area_um2,2.56754e+06
pirita_demod,die_area_um2,2.63775e+06
pirita_demod,excepted_endpoints,9636
pirita_demod,exceptions,16
pirita_demod,hold_slack_ns,0.022364
pirita_demod,max_delays_ns,38
pirita_demod,period_ns,8.333
pirita_demod,power_mw,57.1945
pirita_demod,setup_slack_ns,0.920265
pirita_demod,synth_cells,30564
pirita_demod,timed_endpoints,29006
pirita_demod,wire_length_um,1.80689e+06
