name,figure,value
tarija_gpm,bench_cu32_cycles,7186
tarija_gpm,cell_area_um2,11593.2
tarija_gpm,core_area_um2,32000.2
tarija_gpm,die_area_um2,33654.1
tarija_gpm,excepted_endpoints,2061
tarija_gpm,exceptions,13
tarija_gpm,hold_slack_ns,0.009989
tarija_gpm,max_delays_ns,15.842
tarija_gpm,period_ns,0.842
tarija_gpm,power_mw,67.7884
tarija_gpm,setup_slack_ns,0.016906
tarija_gpm,synth_cells,88409
tarija_gpm,timed_endpoints,38654
tarija_gpm,wire_length_um,469581
tarija_gpm_1300mhz,bench_cu32_cycles,7186
tarija_gpm_1300mhz,cell_area_um2,11774.1
tarija_gpm_1300mhz,core_area_um2,32000.2
tarija_gpm_1300mhz,die_area_um2,33654.1
tarija_gpm_1300mhz,excepted_endpoints,2077
tarija_gpm_1300mhz,exceptions,13
tarija_gpm_1300mhz,hold_slack_ns,0.005377
tarija_gpm_1300mhz,max_delays_ns,15.769
tarija_gpm_1300mhz,period_ns,0.769
tarija_gpm_1300mhz,power_mw,76.5322
tarija_gpm_1300mhz,setup_slack_ns,0.006679
tarija_gpm_1300mhz,synth_cells,88409
tarija_gpm_1300mhz,timed_endpoints,38670
tarija_gpm_1300mhz,wire_length_um,469196
tarija_gpm_1300mhz_eco1,bench_cu32_cycles,7186
tarija_gpm_1300mhz_eco1,cell_area_um2,11780.2
tarija_gpm_1300mhz_eco1,core_area_um2,32000.2
tarija_gpm_1300mhz_eco1,die_area_um2,33654.1
tarija_gpm_1300mhz_eco1,excepted_endpoints,2077
tarija_gpm_1300mhz_eco1,exceptions,13
tarija_gpm_1300mhz_eco1,hold_slack_ns,0.00456
tarija_gpm_1300mhz_eco1,max_delays_ns,15.769
tarija_gpm_1300mhz_eco1,period_ns,0.769
tarija_gpm_1300mhz_eco1,power_mw,76.5506
tarija_gpm_1300mhz_eco1,setup_slack_ns,0.006679
tarija_gpm_1300mhz_eco1,synth_cells,88483
tarija_gpm_1300mhz_eco1,timed_endpoints,38708
tarija_gpm_1300mhz_eco1,wire_length_um,470156
tarija_gpm_eco1,bench_cu32_cycles,7186
tarija_gpm_eco1,cell_area_um2,11599.3
tarija_gpm_eco1,core_area_um2,32000.2
tarija_gpm_eco1,die_area_um2,33654.1
tarija_gpm_eco1,excepted_endpoints,2061
tarija_gpm_eco1,exceptions,13
tarija_gpm_eco1,hold_slack_ns,0.008792
tarija_gpm_eco1,max_delays_ns,15.842
tarija_gpm_eco1,period_ns,0.842
tarija_gpm_eco1,power_mw,67.8067
tarija_gpm_eco1,setup_slack_ns,0.01401
tarija_gpm_eco1,synth_cells,88483
tarija_gpm_eco1,timed_endpoints,38692
tarija_gpm_eco1,wire_length_um,470576
