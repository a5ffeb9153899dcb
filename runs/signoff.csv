name,figure,value
mcdi,bench_block_cycles,109
mcdi,cell_area_um2,512293
mcdi,core_area_um2,5.39211e+06
mcdi,die_area_um2,5.49598e+06
mcdi,excepted_endpoints,20354
mcdi,exceptions,9
mcdi,hold_slack_ns,0.107471
mcdi,max_delays_ns,75.333
mcdi,period_ns,13.333
mcdi,power_mw,123.409
mcdi,setup_slack_ns,0.510371
mcdi,synth_cells,34590
mcdi,timed_endpoints,50367
mcdi,wire_length_um,4.37067e+06
mcdi_100,bench_block_cycles,109
mcdi_100,cell_area_um2,548285
mcdi_100,core_area_um2,5.3956e+06
mcdi_100,die_area_um2,5.49951e+06
mcdi_100,excepted_endpoints,20354
mcdi_100,exceptions,9
mcdi_100,hold_slack_ns,0.08382
mcdi_100,max_delays_ns,72
mcdi_100,period_ns,10
mcdi_100,power_mw,156.305
mcdi_100,setup_slack_ns,0.482359
mcdi_100,synth_cells,36307
mcdi_100,timed_endpoints,50367
mcdi_100,wire_length_um,4.6097e+06
mcdi_compact,bench_block_cycles,109
mcdi_compact,cell_area_um2,546474
mcdi_compact,core_area_um2,4.09799e+06
mcdi_compact,die_area_um2,4.18832e+06
mcdi_compact,excepted_endpoints,20712
mcdi_compact,exceptions,9
mcdi_compact,hold_slack_ns,0.069455
mcdi_compact,max_delays_ns,75.333
mcdi_compact,period_ns,13.333
mcdi_compact,power_mw,98.29
mcdi_compact,setup_slack_ns,0.731271
mcdi_compact,synth_cells,31379
mcdi_compact,timed_endpoints,50914
mcdi_compact,wire_length_um,4.6317e+06
mcdi_compact_eco,bench_block_cycles,109
mcdi_compact_eco,cell_area_um2,533280
mcdi_compact_eco,core_area_um2,4.09799e+06
mcdi_compact_eco,die_area_um2,4.18832e+06
mcdi_compact_eco,excepted_endpoints,20726
mcdi_compact_eco,exceptions,9
mcdi_compact_eco,hold_slack_ns,0.061441
mcdi_compact_eco,max_delays_ns,75.333
mcdi_compact_eco,period_ns,13.333
mcdi_compact_eco,power_mw,93.2963
mcdi_compact_eco,setup_slack_ns,0.878117
mcdi_compact_eco,synth_cells,31585
mcdi_compact_eco,timed_endpoints,50949
mcdi_compact_eco,wire_length_um,4.20999e+06
mcdi_eco,bench_block_cycles,109
mcdi_eco,cell_area_um2,513439
mcdi_eco,cells_moved_pct,0.0334017
mcdi_eco,core_area_um2,5.39211e+06
mcdi_eco,die_area_um2,5.49598e+06
mcdi_eco,excepted_endpoints,20354
mcdi_eco,exceptions,9
mcdi_eco,hold_slack_ns,0.089135
mcdi_eco,max_delays_ns,75.333
mcdi_eco,period_ns,13.333
mcdi_eco,power_mw,123.444
mcdi_eco,setup_slack_ns,0.510135
mcdi_eco,synth_cells,34590
mcdi_eco,timed_endpoints,50367
mcdi_eco,wire_length_um,4.37273e+06
mcdi_lp,bench_block_cycles,109
mcdi_lp,cell_area_um2,522735
mcdi_lp,core_area_um2,5.39211e+06
mcdi_lp,die_area_um2,5.49598e+06
mcdi_lp,excepted_endpoints,20784
mcdi_lp,exceptions,9
mcdi_lp,hold_slack_ns,0.073411
mcdi_lp,max_delays_ns,75.333
mcdi_lp,period_ns,13.333
mcdi_lp,power_mw,93.4315
mcdi_lp,setup_slack_ns,0.805338
mcdi_lp,synth_cells,31379
mcdi_lp,timed_endpoints,51022
mcdi_lp,wire_length_um,4.29804e+06
mcdi_meco,bench_block_cycles,109
mcdi_meco,cell_area_um2,547011
mcdi_meco,core_area_um2,5.39211e+06
mcdi_meco,die_area_um2,5.49598e+06
mcdi_meco,excepted_endpoints,20552
mcdi_meco,exceptions,9
mcdi_meco,hold_slack_ns,0.072203
mcdi_meco,max_delays_ns,75.333
mcdi_meco,period_ns,13.333
mcdi_meco,power_mw,127.804
mcdi_meco,setup_slack_ns,0.496623
mcdi_meco,synth_cells,34531
mcdi_meco,timed_endpoints,50666
mcdi_meco,wire_length_um,4.44191e+06
mcdi_spare,bench_block_cycles,109
mcdi_spare,cell_area_um2,551185
mcdi_spare,core_area_um2,5.39211e+06
mcdi_spare,die_area_um2,5.49598e+06
mcdi_spare,excepted_endpoints,20554
mcdi_spare,exceptions,9
mcdi_spare,hold_slack_ns,0.089858
mcdi_spare,max_delays_ns,75.333
mcdi_spare,period_ns,13.333
mcdi_spare,power_mw,126.666
mcdi_spare,setup_slack_ns,0.876346
mcdi_spare,synth_cells,34590
mcdi_spare,timed_endpoints,50663
mcdi_spare,wire_length_um,4.54163e+06
