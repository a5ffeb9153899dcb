name,figure,value
mcdi,bench_block_cycles,109
mcdi,cell_area_um2,513416
mcdi,core_area_um2,5.39385e+06
mcdi,die_area_um2,5.49775e+06
mcdi,excepted_endpoints,20456
mcdi,exceptions,9
mcdi,hold_slack_ns,0.10153
mcdi,max_delays_ns,75.333
mcdi,period_ns,13.333
mcdi,power_mw,124.105
mcdi,setup_slack_ns,0.92283
mcdi,synth_cells,34552
mcdi,timed_endpoints,50586
mcdi,wire_length_um,4.396e+06
mcdi_100,bench_block_cycles,109
mcdi_100,cell_area_um2,551027
mcdi_100,core_area_um2,5.39647e+06
mcdi_100,die_area_um2,5.5004e+06
mcdi_100,excepted_endpoints,20456
mcdi_100,exceptions,9
mcdi_100,hold_slack_ns,0.086034
mcdi_100,max_delays_ns,72
mcdi_100,period_ns,10
mcdi_100,power_mw,157.748
mcdi_100,setup_slack_ns,0.090552
mcdi_100,synth_cells,36397
mcdi_100,timed_endpoints,50586
mcdi_100,wire_length_um,4.56398e+06
mcdi_compact,bench_block_cycles,109
mcdi_compact,cell_area_um2,547892
mcdi_compact,core_area_um2,4.09799e+06
mcdi_compact,die_area_um2,4.18832e+06
mcdi_compact,excepted_endpoints,20816
mcdi_compact,exceptions,9
mcdi_compact,hold_slack_ns,0.08119
mcdi_compact,max_delays_ns,75.333
mcdi_compact,period_ns,13.333
mcdi_compact,power_mw,95.9732
mcdi_compact,setup_slack_ns,0.541666
mcdi_compact,synth_cells,31705
mcdi_compact,timed_endpoints,51136
mcdi_compact,wire_length_um,4.48062e+06
mcdi_compact_eco,bench_block_cycles,109
mcdi_compact_eco,cell_area_um2,557964
mcdi_compact_eco,core_area_um2,4.09799e+06
mcdi_compact_eco,die_area_um2,4.18832e+06
mcdi_compact_eco,excepted_endpoints,20832
mcdi_compact_eco,exceptions,9
mcdi_compact_eco,hold_slack_ns,0.053021
mcdi_compact_eco,max_delays_ns,75.333
mcdi_compact_eco,period_ns,13.333
mcdi_compact_eco,power_mw,98.6329
mcdi_compact_eco,setup_slack_ns,0.707841
mcdi_compact_eco,synth_cells,31745
mcdi_compact_eco,timed_endpoints,51176
mcdi_compact_eco,wire_length_um,4.61903e+06
mcdi_eco,bench_block_cycles,109
mcdi_eco,cell_area_um2,516454
mcdi_eco,cells_moved_pct,0.338951
mcdi_eco,core_area_um2,5.39385e+06
mcdi_eco,die_area_um2,5.49775e+06
mcdi_eco,excepted_endpoints,20456
mcdi_eco,exceptions,9
mcdi_eco,hold_slack_ns,0.110399
mcdi_eco,max_delays_ns,75.333
mcdi_eco,period_ns,13.333
mcdi_eco,power_mw,124.257
mcdi_eco,setup_slack_ns,0.924958
mcdi_eco,synth_cells,34552
mcdi_eco,timed_endpoints,50586
mcdi_eco,wire_length_um,4.40033e+06
mcdi_lp,bench_block_cycles,109
mcdi_lp,cell_area_um2,536069
mcdi_lp,core_area_um2,5.39211e+06
mcdi_lp,die_area_um2,5.49598e+06
mcdi_lp,excepted_endpoints,20888
mcdi_lp,exceptions,9
mcdi_lp,hold_slack_ns,0.061553
mcdi_lp,max_delays_ns,75.333
mcdi_lp,period_ns,13.333
mcdi_lp,power_mw,93.3144
mcdi_lp,setup_slack_ns,0.811108
mcdi_lp,synth_cells,31705
mcdi_lp,timed_endpoints,51244
mcdi_lp,wire_length_um,4.35997e+06
mcdi_meco,bench_block_cycles,109
mcdi_meco,cell_area_um2,558855
mcdi_meco,core_area_um2,5.39385e+06
mcdi_meco,die_area_um2,5.49775e+06
mcdi_meco,excepted_endpoints,20654
mcdi_meco,exceptions,9
mcdi_meco,hold_slack_ns,0.09394
mcdi_meco,max_delays_ns,75.333
mcdi_meco,period_ns,13.333
mcdi_meco,power_mw,128.553
mcdi_meco,setup_slack_ns,0.635293
mcdi_meco,synth_cells,34463
mcdi_meco,timed_endpoints,50885
mcdi_meco,wire_length_um,4.47218e+06
mcdi_spare,bench_block_cycles,109
mcdi_spare,cell_area_um2,543452
mcdi_spare,core_area_um2,5.39385e+06
mcdi_spare,die_area_um2,5.49775e+06
mcdi_spare,excepted_endpoints,20652
mcdi_spare,exceptions,9
mcdi_spare,hold_slack_ns,0.059244
mcdi_spare,max_delays_ns,75.333
mcdi_spare,period_ns,13.333
mcdi_spare,power_mw,126.771
mcdi_spare,setup_slack_ns,1.14824
mcdi_spare,synth_cells,34552
mcdi_spare,timed_endpoints,50880
mcdi_spare,wire_length_um,4.53642e+06
