name,figure,value
dru_engine,bench_block_cycles,12.8
dru_engine,bench_equal_block_cycles,12.9
dru_engine,cell_area_um2,11785.8
dru_engine,core_area_um2,23148.2
dru_engine,die_area_um2,24492.6
dru_engine,excepted_endpoints,0
dru_engine,exceptions,2
dru_engine,hold_slack_ns,0.00801
dru_engine,period_ns,0.909
dru_engine,power_mw,61.186
dru_engine,setup_slack_ns,0.011425
dru_engine,synth_cells,63173
dru_engine,timed_endpoints,55034
dru_engine,wire_length_um,507242
dru_top,bench_block_cycles,12.8
dru_top,bench_equal_block_cycles,12.9
dru_top,cell_area_um2,5606.61
dru_top,core_area_um2,175053
dru_top,die_area_um2,178725
dru_top,die_aspect,1.33333
dru_top,excepted_endpoints,8
dru_top,exceptions,6
dru_top,hold_slack_ns,0.004885
dru_top,max_delays_ns,21.818
dru_top,period_ns,0.909
dru_top,power_mw,341.699
dru_top,setup_slack_ns,0.018372
dru_top,synth_cells,21627
dru_top,timed_endpoints,33468
dru_top,wire_length_um,976705
