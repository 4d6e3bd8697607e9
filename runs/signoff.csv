name,figure,value
gloucester_dbf,bench_cycles_per_unit,955
gloucester_dbf,cell_area_um2,20710.1
gloucester_dbf,core_area_um2,93549
gloucester_dbf,die_area_um2,96283.3
gloucester_dbf,excepted_endpoints,744
gloucester_dbf,exceptions,20
gloucester_dbf,hold_slack_ns,-0.103388
gloucester_dbf,max_delays_ns,1
gloucester_dbf,period_ns,1
gloucester_dbf,power_mw,157.938
gloucester_dbf,setup_slack_ns,-0.367318
gloucester_dbf,synth_cells,140175
gloucester_dbf,timed_endpoints,110342
gloucester_dbf,wire_length_um,1.80573e+06
