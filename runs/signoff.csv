name,figure,value
niamey_chan,bench_cpi_cycles,8192
niamey_chan,bench_iso_ack_cycles,11341
niamey_chan,bench_residual_gaps,0
niamey_chan,bench_turnaround_cycles,11481
niamey_chan,bench_vdd_peak_end_ns,26400
niamey_chan,bench_vdd_peak_start_ns,24600
niamey_chan,bench_vdd_sns_peak_end_ns,24600
niamey_chan,bench_vdd_sns_peak_start_ns,23303
niamey_chan,cell_area_um2,10748.6
niamey_chan,core_area_um2,40723.7
niamey_chan,die_area_um2,41125.4
niamey_chan,excepted_endpoints,0
niamey_chan,exceptions,2
niamey_chan,hold_slack_ns,0.011674
niamey_chan,period_ns,0.941
niamey_chan,power_mw,70.448
niamey_chan,setup_slack_ns,0.013439
niamey_chan,synth_cells,54545
niamey_chan,timed_endpoints,56336
niamey_chan,wire_length_um,634844
