name,figure,value
ccs_aligner,bench_round_cycles,2600
ccs_aligner,cell_area_um2,11107.5
ccs_aligner,core_area_um2,27258.8
ccs_aligner,die_area_um2,27976.8
ccs_aligner,excepted_endpoints,0
ccs_aligner,exceptions,2
ccs_aligner,hold_slack_ns,0.00832
ccs_aligner,period_ns,1.176
ccs_aligner,power_mw,55.0285
ccs_aligner,setup_slack_ns,0.004921
ccs_aligner,synth_cells,78685
ccs_aligner,timed_endpoints,41924
ccs_aligner,wire_length_um,471515
ccs_engine,bench_round_cycles,2333
ccs_engine,cell_area_um2,5656.02
ccs_engine,core_area_um2,187535
ccs_engine,die_area_um2,189463
ccs_engine,excepted_endpoints,622
ccs_engine,exceptions,13
ccs_engine,hold_slack_ns,0.01581
ccs_engine,max_delays_ns,0.833
ccs_engine,period_ns,1.176
ccs_engine,power_mw,265.191
ccs_engine,setup_slack_ns,0.011102
ccs_engine,synth_cells,38032
ccs_engine,timed_endpoints,25824
ccs_engine,wire_length_um,458690
ccs_engine_eco,bench_round_cycles,2333
ccs_engine_eco,cell_area_um2,5545.31
ccs_engine_eco,core_area_um2,187535
ccs_engine_eco,die_area_um2,189463
ccs_engine_eco,eco_cells_added_moved,132
ccs_engine_eco,excepted_endpoints,622
ccs_engine_eco,exceptions,13
ccs_engine_eco,hold_slack_ns,0.011806
ccs_engine_eco,max_delays_ns,1.249
ccs_engine_eco,period_ns,1.176
ccs_engine_eco,power_mw,265.013
ccs_engine_eco,setup_slack_ns,0.009523
ccs_engine_eco,synth_cells,38032
ccs_engine_eco,timed_endpoints,25824
ccs_engine_eco,wire_length_um,451830
