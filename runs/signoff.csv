name,figure,value
pirita_demod,bench_burst_cycles,8712
pirita_demod,cell_area_um2,614926
pirita_demod,core_area_um2,2.56754e+06
pirita_demod,die_area_um2,2.63775e+06
pirita_demod,excepted_endpoints,10100
pirita_demod,exceptions,16
pirita_demod,hold_slack_ns,0.015498
pirita_demod,max_delays_ns,38
pirita_demod,period_ns,8.333
pirita_demod,power_mw,46.1566
pirita_demod,setup_slack_ns,1.49393
pirita_demod,synth_cells,31204
pirita_demod,timed_endpoints,29155
pirita_demod,wire_length_um,1.84725e+06
pirita_demod_140,bench_burst_cycles,8712
pirita_demod_140,cell_area_um2,614926
pirita_demod_140,core_area_um2,2.56754e+06
pirita_demod_140,die_area_um2,2.63775e+06
pirita_demod_140,excepted_endpoints,10100
pirita_demod_140,exceptions,16
pirita_demod_140,hold_slack_ns,0.015498
pirita_demod_140,max_delays_ns,37.1
pirita_demod_140,period_ns,7.142
pirita_demod_140,power_mw,53.7916
pirita_demod_140,setup_slack_ns,0.30293
pirita_demod_140,synth_cells,31204
pirita_demod_140,timed_endpoints,29155
pirita_demod_140,wire_length_um,1.84725e+06
pirita_demod_w2,bench_burst_cycles,16900
pirita_demod_w2,cell_area_um2,413357
pirita_demod_w2,core_area_um2,2.04328e+06
pirita_demod_w2,die_area_um2,2.10596e+06
pirita_demod_w2,excepted_endpoints,7110
pirita_demod_w2,exceptions,16
pirita_demod_w2,hold_slack_ns,0.04547
pirita_demod_w2,max_delays_ns,38
pirita_demod_w2,period_ns,8.333
pirita_demod_w2,power_mw,29.2981
pirita_demod_w2,setup_slack_ns,0.709087
pirita_demod_w2,synth_cells,21049
pirita_demod_w2,timed_endpoints,19845
pirita_demod_w2,wire_length_um,1.05391e+06
