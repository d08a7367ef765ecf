name,figure,value
lofoten_tdfe,bench_lanes,2
lofoten_tdfe,bench_symbol_cycles,1007
lofoten_tdfe,cell_area_um2,1.32755e+06
lofoten_tdfe,core_area_um2,3.14853e+06
lofoten_tdfe,die_area_um2,6.18517e+06
lofoten_tdfe,excepted_endpoints,53640
lofoten_tdfe,exceptions,26
lofoten_tdfe,hold_slack_ns,0.032979
lofoten_tdfe,max_delays_ns,48.7
lofoten_tdfe,period_ns,8.7
lofoten_tdfe,power_mw,41.8192
lofoten_tdfe,setup_slack_ns,0.538905
lofoten_tdfe,synth_cells,63817
lofoten_tdfe,timed_endpoints,56912
lofoten_tdfe,wire_length_um,4.46219e+06
lofoten_tdfe_125,bench_lanes,2
lofoten_tdfe_125,bench_symbol_cycles,1007
lofoten_tdfe_125,cell_area_um2,1.32731e+06
lofoten_tdfe_125,core_area_um2,3.14853e+06
lofoten_tdfe_125,die_area_um2,6.18517e+06
lofoten_tdfe_125,excepted_endpoints,53645
lofoten_tdfe_125,exceptions,26
lofoten_tdfe_125,hold_slack_ns,0.06838
lofoten_tdfe_125,max_delays_ns,48
lofoten_tdfe_125,period_ns,8
lofoten_tdfe_125,power_mw,43.8778
lofoten_tdfe_125,setup_slack_ns,0.061884
lofoten_tdfe_125,synth_cells,63725
lofoten_tdfe_125,timed_endpoints,56914
lofoten_tdfe_125,wire_length_um,4.31136e+06
lofoten_tdfe_125lp,bench_lanes,2
lofoten_tdfe_125lp,bench_symbol_cycles,1007
lofoten_tdfe_125lp,cell_area_um2,1.31167e+06
lofoten_tdfe_125lp,core_area_um2,3.14853e+06
lofoten_tdfe_125lp,die_area_um2,6.18517e+06
lofoten_tdfe_125lp,excepted_endpoints,53279
lofoten_tdfe_125lp,exceptions,26
lofoten_tdfe_125lp,hold_slack_ns,0.064342
lofoten_tdfe_125lp,max_delays_ns,48
lofoten_tdfe_125lp,period_ns,8
lofoten_tdfe_125lp,power_mw,38.152
lofoten_tdfe_125lp,setup_slack_ns,0.248035
lofoten_tdfe_125lp,synth_cells,63021
lofoten_tdfe_125lp,timed_endpoints,56653
lofoten_tdfe_125lp,wire_length_um,4.37259e+06
lofoten_tdfe_eco1,bench_lanes,2
lofoten_tdfe_eco1,bench_symbol_cycles,1007
lofoten_tdfe_eco1,cell_area_um2,1.32759e+06
lofoten_tdfe_eco1,core_area_um2,3.14853e+06
lofoten_tdfe_eco1,die_area_um2,6.18517e+06
lofoten_tdfe_eco1,excepted_endpoints,53640
lofoten_tdfe_eco1,exceptions,26
lofoten_tdfe_eco1,hold_slack_ns,0.032979
lofoten_tdfe_eco1,max_delays_ns,48.7
lofoten_tdfe_eco1,period_ns,8.7
lofoten_tdfe_eco1,power_mw,41.8201
lofoten_tdfe_eco1,setup_slack_ns,0.538905
lofoten_tdfe_eco1,synth_cells,63451
lofoten_tdfe_eco1,timed_endpoints,56912
lofoten_tdfe_eco1,wire_length_um,4.4623e+06
