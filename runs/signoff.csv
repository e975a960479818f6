name,figure,value
svu_chan,bench_chan_latency_cycles,8
svu_chan,bench_eb_peak,7
svu_chan,cell_area_um2,2591.16
svu_chan,core_area_um2,4516.3
svu_chan,die_area_um2,4828.9
svu_chan,excepted_endpoints,6896
svu_chan,exceptions,14
svu_chan,hold_slack_ns,-0.002613
svu_chan,max_delays_ns,11.087
svu_chan,period_ns,0.937
svu_chan,power_mw,10.6936
svu_chan,setup_slack_ns,-0.001473
svu_chan,synth_cells,19441
svu_chan,timed_endpoints,13017
svu_chan,wire_length_um,73883.4
