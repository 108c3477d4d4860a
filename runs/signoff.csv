name,figure,value
chautauqua,bench_cycles,9785
chautauqua,bench_symbols_per_pair_per_cycle,1
chautauqua,cell_area_um2,758.568
chautauqua,core_area_um2,53876
chautauqua,die_area_um2,53876
chautauqua,excepted_endpoints,0
chautauqua,exceptions,2
chautauqua,hold_slack_ns,0.011622
chautauqua,period_ns,0.941176
chautauqua,power_mw,78.7924
chautauqua,setup_slack_ns,0.052539
chautauqua,synth_cells,1731
chautauqua,timed_endpoints,3640
chautauqua,wire_length_um,99400.8
chautauqua-1125,bench_cycles,11323
chautauqua-1125,bench_symbols_per_pair_per_cycle,1
chautauqua-1125,cell_area_um2,811.741
chautauqua-1125,core_area_um2,53876
chautauqua-1125,die_area_um2,53876
chautauqua-1125,excepted_endpoints,0
chautauqua-1125,exceptions,2
chautauqua-1125,hold_slack_ns,0.012138
chautauqua-1125,period_ns,0.888889
chautauqua-1125,power_mw,102.411
chautauqua-1125,setup_slack_ns,0.074083
chautauqua-1125,synth_cells,1742
chautauqua-1125,timed_endpoints,3786
chautauqua-1125,wire_length_um,103918
chautauqua-final,bench_cycles,11323
chautauqua-final,bench_symbols_per_pair_per_cycle,1
chautauqua-final,cell_area_um2,758.568
chautauqua-final,core_area_um2,53876
chautauqua-final,die_area_um2,53876
chautauqua-final,excepted_endpoints,0
chautauqua-final,exceptions,2
chautauqua-final,hold_slack_ns,0.011622
chautauqua-final,period_ns,0.941176
chautauqua-final,power_mw,74.0082
chautauqua-final,setup_slack_ns,0.039451
chautauqua-final,synth_cells,1731
chautauqua-final,timed_endpoints,3656
chautauqua-final,wire_length_um,99400.8
crosstalk,bench_cycles,9785
crosstalk,bench_symbols_per_pair_per_cycle,1
crosstalk,cell_area_um2,5763.43
crosstalk,core_area_um2,10462.6
crosstalk,die_area_um2,10940.8
crosstalk,excepted_endpoints,0
crosstalk,exceptions,2
crosstalk,hold_slack_ns,0.003226
crosstalk,period_ns,0.941176
crosstalk,power_mw,14.6853
crosstalk,setup_slack_ns,0.013787
crosstalk,synth_cells,41076
crosstalk,timed_endpoints,15122
crosstalk,wire_length_um,227294
crosstalk-1125,bench_cycles,11323
crosstalk-1125,bench_symbols_per_pair_per_cycle,1
crosstalk-1125,cell_area_um2,6156.13
crosstalk-1125,core_area_um2,10462.6
crosstalk-1125,die_area_um2,10940.8
crosstalk-1125,excepted_endpoints,0
crosstalk-1125,exceptions,2
crosstalk-1125,hold_slack_ns,0.005504
crosstalk-1125,period_ns,0.888889
crosstalk-1125,power_mw,23.2475
crosstalk-1125,setup_slack_ns,0.003105
crosstalk-1125,synth_cells,42820
crosstalk-1125,timed_endpoints,15594
crosstalk-1125,wire_length_um,241163
lane,bench_cycles,9785
lane,bench_symbols_per_pair_per_cycle,1
lane,cell_area_um2,2722.41
lane,core_area_um2,4928.04
lane,die_area_um2,5235.97
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.007445
lane,period_ns,0.941176
lane,power_mw,15.587
lane,setup_slack_ns,0.023945
lane,synth_cells,16740
lane,timed_endpoints,9470
lane,wire_length_um,91680.2
lane-1125,bench_cycles,11323
lane-1125,bench_symbols_per_pair_per_cycle,1
lane-1125,cell_area_um2,3180.67
lane-1125,core_area_um2,4928.04
lane-1125,die_area_um2,5235.97
lane-1125,excepted_endpoints,0
lane-1125,exceptions,2
lane-1125,hold_slack_ns,0.013648
lane-1125,period_ns,0.888889
lane-1125,power_mw,19.2873
lane-1125,setup_slack_ns,0.003365
lane-1125,synth_cells,18986
lane-1125,timed_endpoints,11006
lane-1125,wire_length_um,108951
lane-final,bench_cycles,11323
lane-final,bench_symbols_per_pair_per_cycle,1
lane-final,cell_area_um2,3000.27
lane-final,core_area_um2,4928.04
lane-final,die_area_um2,5235.97
lane-final,excepted_endpoints,0
lane-final,exceptions,2
lane-final,hold_slack_ns,0.0123
lane-final,period_ns,0.941176
lane-final,power_mw,14.4421
lane-final,setup_slack_ns,0.01146
lane-final,synth_cells,18247
lane-final,timed_endpoints,10720
lane-final,wire_length_um,102439
