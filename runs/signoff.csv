name,figure,value
adwa_srch,bench_offset_cycles,256
adwa_srch,cell_area_um2,6417.42
adwa_srch,core_area_um2,25231.6
adwa_srch,die_area_um2,27209.8
adwa_srch,excepted_endpoints,720
adwa_srch,exceptions,22
adwa_srch,hold_slack_ns,0.013511
adwa_srch,max_delays_ns,1.017
adwa_srch,period_ns,1.017
adwa_srch,power_mw,66.1889
adwa_srch,setup_slack_ns,0.027774
adwa_srch,synth_cells,37553
adwa_srch,timed_endpoints,30370
adwa_srch,wire_length_um,211384
adwa_srch-eco,bench_offset_cycles,256
adwa_srch-eco,cell_area_um2,6469.58
adwa_srch-eco,core_area_um2,25231.6
adwa_srch-eco,die_area_um2,27209.8
adwa_srch-eco,excepted_endpoints,724
adwa_srch-eco,exceptions,22
adwa_srch-eco,hold_slack_ns,0.013511
adwa_srch-eco,max_delays_ns,1.017
adwa_srch-eco,period_ns,1.017
adwa_srch-eco,power_mw,66.194
adwa_srch-eco,setup_slack_ns,0.027774
adwa_srch-eco,synth_cells,37537
adwa_srch-eco,timed_endpoints,30390
adwa_srch-eco,wire_length_um,212143
