name,figure,value
cor_chan,bench_map_cycles,16384
cor_chan,bench_pass_latency,11
cor_chan,cell_area_um2,392331
cor_chan,core_area_um2,1.04965e+06
cor_chan,die_area_um2,1.08613e+06
cor_chan,excepted_endpoints,0
cor_chan,exceptions,3
cor_chan,hold_slack_ns,0.047467
cor_chan,period_ns,8.695
cor_chan,power_mw,36.2192
cor_chan,setup_slack_ns,1.89888
cor_chan,synth_cells,18920
cor_chan,timed_endpoints,15464
cor_chan,wire_length_um,1.21434e+06
cor_top,bench_map_cycles,16384
cor_top,bench_pass_latency,11
cor_top,cell_area_um2,589729
cor_top,core_area_um2,5.92416e+06
cor_top,die_area_um2,6.07254e+06
cor_top,excepted_endpoints,14
cor_top,exceptions,7
cor_top,hold_slack_ns,0.017427
cor_top,max_delays_ns,4
cor_top,period_ns,8.695
cor_top,power_mw,188.453
cor_top,setup_slack_ns,0.460811
cor_top,synth_cells,26741
cor_top,timed_endpoints,23800
cor_top,wire_length_um,3.08046e+06
cor_top_eco,bench_map_cycles,16384
cor_top_eco,bench_pass_latency,11
cor_top_eco,cell_area_um2,594319
cor_top_eco,core_area_um2,5.92416e+06
cor_top_eco,die_area_um2,6.07254e+06
cor_top_eco,excepted_endpoints,14
cor_top_eco,exceptions,7
cor_top_eco,hold_slack_ns,0.047786
cor_top_eco,max_delays_ns,4
cor_top_eco,period_ns,8.695
cor_top_eco,power_mw,188.436
cor_top_eco,setup_slack_ns,0.639589
cor_top_eco,synth_cells,26632
cor_top_eco,timed_endpoints,23775
cor_top_eco,wire_length_um,3.07936e+06
