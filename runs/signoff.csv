name,figure,value
otley_vsr,bench_short_tile_rate,0.8012
otley_vsr,bench_stream_rate,1
otley_vsr,cell_area_um2,11594.2
otley_vsr,core_area_um2,29568.2
otley_vsr,die_area_um2,30331.1
otley_vsr,excepted_endpoints,2212
otley_vsr,exceptions,18
otley_vsr,hold_slack_ns,0.000505
otley_vsr,max_delays_ns,12.159
otley_vsr,period_ns,0.909
otley_vsr,power_mw,58.2111
otley_vsr,setup_slack_ns,0.006073
otley_vsr,synth_cells,72436
otley_vsr,timed_endpoints,67868
otley_vsr,wire_length_um,592400
otley_vsr_2k,bench_short_tile_rate,0.9557
otley_vsr_2k,bench_stream_rate,1
otley_vsr_2k,cell_area_um2,17802.3
otley_vsr_2k,core_area_um2,49380.7
otley_vsr_2k,die_area_um2,50365.2
otley_vsr_2k,excepted_endpoints,2212
otley_vsr_2k,exceptions,18
otley_vsr_2k,hold_slack_ns,6.6e-05
otley_vsr_2k,max_delays_ns,12.159
otley_vsr_2k,period_ns,0.909
otley_vsr_2k,power_mw,60.1736
otley_vsr_2k,setup_slack_ns,0.005428
otley_vsr_2k,synth_cells,122793
otley_vsr_2k,timed_endpoints,87922
otley_vsr_2k,wire_length_um,1.148e+06
