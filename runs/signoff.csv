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
adwa_srch-2.0,bench_offset_cycles,256
adwa_srch-2.0,bench_search_cycles,4097
adwa_srch-2.0,bench_search_from_ns,93362.1
adwa_srch-2.0,bench_search_to_ns,97527.8
adwa_srch-2.0,cell_area_um2,6102.02
adwa_srch-2.0,core_area_um2,25231.6
adwa_srch-2.0,die_area_um2,27209.8
adwa_srch-2.0,excepted_endpoints,728
adwa_srch-2.0,exceptions,22
adwa_srch-2.0,hold_slack_ns,0.014385
adwa_srch-2.0,max_delays_ns,1.017
adwa_srch-2.0,period_ns,1.017
adwa_srch-2.0,power_mw,64.1564
adwa_srch-2.0,setup_slack_ns,0.027652
adwa_srch-2.0,synth_cells,37641
adwa_srch-2.0,timed_endpoints,30418
adwa_srch-2.0,wire_length_um,229345
adwa_srch-2.1,bench_offset_cycles,256
adwa_srch-2.1,bench_search_cycles,4097
adwa_srch-2.1,bench_search_from_ns,93362.1
adwa_srch-2.1,bench_search_to_ns,97527.8
adwa_srch-2.1,cell_area_um2,6120.12
adwa_srch-2.1,core_area_um2,25231.6
adwa_srch-2.1,die_area_um2,27209.8
adwa_srch-2.1,excepted_endpoints,728
adwa_srch-2.1,exceptions,22
adwa_srch-2.1,hold_slack_ns,0.014473
adwa_srch-2.1,max_delays_ns,1.017
adwa_srch-2.1,period_ns,1.017
adwa_srch-2.1,power_mw,64.299
adwa_srch-2.1,setup_slack_ns,0.039129
adwa_srch-2.1,synth_cells,37521
adwa_srch-2.1,timed_endpoints,30414
adwa_srch-2.1,wire_length_um,228186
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
adwa_srch-eco12,bench_offset_cycles,256
adwa_srch-eco12,bench_search_cycles,4097
adwa_srch-eco12,bench_search_from_ns,93362.1
adwa_srch-eco12,bench_search_to_ns,97527.8
adwa_srch-eco12,cell_area_um2,6469.58
adwa_srch-eco12,core_area_um2,25231.6
adwa_srch-eco12,die_area_um2,27209.8
adwa_srch-eco12,excepted_endpoints,728
adwa_srch-eco12,exceptions,24
adwa_srch-eco12,hold_slack_ns,0.013511
adwa_srch-eco12,max_delays_ns,1.017
adwa_srch-eco12,period_ns,1.017
adwa_srch-eco12,power_mw,79.5444
adwa_srch-eco12,setup_slack_ns,0.027774
adwa_srch-eco12,synth_cells,37577
adwa_srch-eco12,timed_endpoints,30402
adwa_srch-eco12,wire_length_um,212469
adwa_srch_h40,bench_offset_cycles,256
adwa_srch_h40,bench_search_cycles,4097
adwa_srch_h40,bench_search_from_ns,93422.1
adwa_srch_h40,bench_search_to_ns,97587.8
adwa_srch_h40,cell_area_um2,7182.62
adwa_srch_h40,core_area_um2,31390.2
adwa_srch_h40,die_area_um2,33592.3
adwa_srch_h40,excepted_endpoints,792
adwa_srch_h40,exceptions,22
adwa_srch_h40,hold_slack_ns,0.01136
adwa_srch_h40,max_delays_ns,1.017
adwa_srch_h40,period_ns,1.017
adwa_srch_h40,power_mw,81.0342
adwa_srch_h40,setup_slack_ns,0.035884
adwa_srch_h40,synth_cells,44800
adwa_srch_h40,timed_endpoints,35984
adwa_srch_h40,wire_length_um,282579
