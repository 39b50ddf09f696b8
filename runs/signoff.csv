name,figure,value
quesnel_afc,bench_burst_cycles,576
quesnel_afc,bench_frame_cycles,2310
quesnel_afc,bench_rate_excursion_acquisition_lsb,37169
quesnel_afc,bench_rate_excursion_tracking_lsb,16472
quesnel_afc,bench_rate_step_acquisition_lsb,5690
quesnel_afc,bench_rate_step_tracking_lsb,455
quesnel_afc,cell_area_um2,10689
quesnel_afc,core_area_um2,41885.4
quesnel_afc,die_area_um2,43672.3
quesnel_afc,excepted_endpoints,638
quesnel_afc,exceptions,20
quesnel_afc,hold_slack_ns,0.005986
quesnel_afc,max_delays_ns,1
quesnel_afc,period_ns,1
quesnel_afc,power_mw,100.107
quesnel_afc,setup_slack_ns,0.022743
quesnel_afc,synth_cells,61258
quesnel_afc,timed_endpoints,59411
quesnel_afc,wire_length_um,364633
