name,figure,value
niamey,bench_cpi_cycles,8192
niamey,bench_iso_ack_cycles,11341
niamey,bench_residual_gaps,0
niamey,bench_turnaround_cycles,11481
niamey,bench_vdd_peak_end_ns,26400
niamey,bench_vdd_peak_start_ns,24600
niamey,bench_vdd_sns_peak_end_ns,24600
niamey,bench_vdd_sns_peak_start_ns,23303
niamey,cell_area_um2,11155
niamey,core_area_um2,436466
niamey,die_area_um2,436466
niamey,excepted_endpoints,114
niamey,exceptions,14
niamey,hold_slack_ns,0.00519
niamey,max_delays_ns,0.941
niamey,period_ns,0.941
niamey,power_mw,585.305
niamey,setup_slack_ns,0.025434
niamey,synth_cells,51742
niamey,timed_endpoints,65672
niamey,wire_length_um,796718
niamey_chan,bench_cpi_cycles,8192
niamey_chan,bench_iso_ack_cycles,11341
niamey_chan,bench_residual_gaps,0
niamey_chan,bench_turnaround_cycles,11481
niamey_chan,bench_vdd_peak_end_ns,26400
niamey_chan,bench_vdd_peak_start_ns,24600
niamey_chan,bench_vdd_sns_peak_end_ns,24600
niamey_chan,bench_vdd_sns_peak_start_ns,23303
niamey_chan,cell_area_um2,9891.07
niamey_chan,core_area_um2,41482.3
niamey_chan,die_area_um2,41887.8
niamey_chan,excepted_endpoints,0
niamey_chan,exceptions,2
niamey_chan,hold_slack_ns,0.012806
niamey_chan,period_ns,0.941
niamey_chan,power_mw,68.5133
niamey_chan,setup_slack_ns,0.005794
niamey_chan,synth_cells,54545
niamey_chan,timed_endpoints,56538
niamey_chan,wire_length_um,620981
niamey_turnaround,bench_cpi_cycles,8192
niamey_turnaround,bench_iso_ack_cycles,11341
niamey_turnaround,bench_residual_gaps,0
niamey_turnaround,bench_turnaround_cycles,11481
niamey_turnaround,bench_vdd_peak_end_ns,26400
niamey_turnaround,bench_vdd_peak_start_ns,24600
niamey_turnaround,bench_vdd_sns_peak_end_ns,24600
niamey_turnaround,bench_vdd_sns_peak_start_ns,23303
niamey_turnaround,cell_area_um2,11337.5
niamey_turnaround,core_area_um2,436466
niamey_turnaround,die_area_um2,436466
niamey_turnaround,excepted_endpoints,92
niamey_turnaround,exceptions,12
niamey_turnaround,hold_slack_ns,0.008096
niamey_turnaround,max_delays_ns,0.941
niamey_turnaround,period_ns,0.941
niamey_turnaround,power_mw,587.02
niamey_turnaround,setup_slack_ns,0.003448
niamey_turnaround,synth_cells,51450
niamey_turnaround,timed_endpoints,65420
niamey_turnaround,wire_length_um,791100
