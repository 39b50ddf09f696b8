name,figure,value
quesnel_afc,bench_burst_cycles,576
quesnel_afc,bench_frame_cycles,2310
quesnel_afc,bench_rate_excursion_acquisition_lsb,37169
quesnel_afc,bench_rate_excursion_tracking_lsb,16472
quesnel_afc,bench_rate_step_acquisition_lsb,5690
quesnel_afc,bench_rate_step_tracking_lsb,455
quesnel_afc,cell_area_um2,10876
quesnel_afc,core_area_um2,41885.4
quesnel_afc,die_area_um2,43672.3
quesnel_afc,excepted_endpoints,683
quesnel_afc,exceptions,21
quesnel_afc,hold_slack_ns,0.007062
quesnel_afc,max_delays_ns,1.5
quesnel_afc,period_ns,1
quesnel_afc,power_mw,100.356
quesnel_afc,setup_slack_ns,0.196399
quesnel_afc,synth_cells,64486
quesnel_afc,timed_endpoints,61007
quesnel_afc,wire_length_um,382602
quesnel_afc_1g2,bench_burst_cycles,576
quesnel_afc_1g2,bench_frame_cycles,2310
quesnel_afc_1g2,bench_rate_excursion_acquisition_lsb,35803
quesnel_afc_1g2,bench_rate_excursion_tracking_lsb,16244
quesnel_afc_1g2,bench_rate_step_acquisition_lsb,5462
quesnel_afc_1g2,bench_rate_step_tracking_lsb,455
quesnel_afc_1g2,cell_area_um2,10876
quesnel_afc_1g2,core_area_um2,41885.4
quesnel_afc_1g2,die_area_um2,43672.3
quesnel_afc_1g2,excepted_endpoints,683
quesnel_afc_1g2,exceptions,21
quesnel_afc_1g2,hold_slack_ns,0.007062
quesnel_afc_1g2,max_delays_ns,1.2495
quesnel_afc_1g2,period_ns,0.833
quesnel_afc_1g2,power_mw,113.062
quesnel_afc_1g2,setup_slack_ns,0.029399
quesnel_afc_1g2,synth_cells,64486
quesnel_afc_1g2,timed_endpoints,61007
quesnel_afc_1g2,wire_length_um,382602
quesnel_afc_1g2_eco,bench_burst_cycles,576
quesnel_afc_1g2_eco,bench_frame_cycles,2310
quesnel_afc_1g2_eco,bench_rate_excursion_acquisition_lsb,35803
quesnel_afc_1g2_eco,bench_rate_excursion_tracking_lsb,16244
quesnel_afc_1g2_eco,bench_rate_step_acquisition_lsb,5462
quesnel_afc_1g2_eco,bench_rate_step_tracking_lsb,455
quesnel_afc_1g2_eco,cell_area_um2,10932.6
quesnel_afc_1g2_eco,core_area_um2,41885.4
quesnel_afc_1g2_eco,die_area_um2,43672.3
quesnel_afc_1g2_eco,excepted_endpoints,638
quesnel_afc_1g2_eco,exceptions,20
quesnel_afc_1g2_eco,hold_slack_ns,0.005609
quesnel_afc_1g2_eco,max_delays_ns,0.833
quesnel_afc_1g2_eco,period_ns,0.833
quesnel_afc_1g2_eco,power_mw,113.017
quesnel_afc_1g2_eco,setup_slack_ns,0.019591
quesnel_afc_1g2_eco,synth_cells,62807
quesnel_afc_1g2_eco,timed_endpoints,60183
quesnel_afc_1g2_eco,wire_length_um,374350
quesnel_afc_eco,bench_burst_cycles,576
quesnel_afc_eco,bench_frame_cycles,2310
quesnel_afc_eco,bench_rate_excursion_acquisition_lsb,37169
quesnel_afc_eco,bench_rate_excursion_tracking_lsb,16472
quesnel_afc_eco,bench_rate_step_acquisition_lsb,5690
quesnel_afc_eco,bench_rate_step_tracking_lsb,455
quesnel_afc_eco,cell_area_um2,10932.6
quesnel_afc_eco,core_area_um2,41885.4
quesnel_afc_eco,die_area_um2,43672.3
quesnel_afc_eco,excepted_endpoints,638
quesnel_afc_eco,exceptions,20
quesnel_afc_eco,hold_slack_ns,0.005609
quesnel_afc_eco,max_delays_ns,1
quesnel_afc_eco,period_ns,1
quesnel_afc_eco,power_mw,100.333
quesnel_afc_eco,setup_slack_ns,0.186591
quesnel_afc_eco,synth_cells,62807
quesnel_afc_eco,timed_endpoints,60183
quesnel_afc_eco,wire_length_um,374350
