name,figure,value
svu_chan,bench_chan_latency_cycles,8
svu_chan,bench_eb_peak,7
svu_chan,cell_area_um2,2110.15
svu_chan,core_area_um2,3732.48
svu_chan,die_area_um2,4017.08
svu_chan,excepted_endpoints,7098
svu_chan,exceptions,16
svu_chan,hold_slack_ns,0.007331
svu_chan,max_delays_ns,11.087
svu_chan,period_ns,0.937
svu_chan,power_mw,6.86814
svu_chan,setup_slack_ns,0.00801
svu_chan,synth_cells,11138
svu_chan,timed_endpoints,13099
svu_chan,wire_length_um,64727.8
svu_top,bench_dense128_cycles_per_beat,2.043
svu_top,bench_dense_cycles_per_beat,1.061
svu_top,bench_gather16_cycles_per_beat,3.523
svu_top,bench_gather40_cycles_per_beat,7.646
svu_top,bench_gather64_cycles_per_beat,11.244
svu_top,bench_gather_cycles_per_beat,6.07
svu_top,bench_gathermix_cycles_per_beat,8.289
svu_top,bench_wander_eb_peak,6
svu_top,cell_area_um2,19851.2
svu_top,core_area_um2,76924.8
svu_top,die_area_um2,78168.3
svu_top,excepted_endpoints,11096
svu_top,exceptions,15
svu_top,hold_slack_ns,0.004031
svu_top,max_delays_ns,10.937
svu_top,period_ns,0.937
svu_top,power_mw,130.559
svu_top,setup_slack_ns,0.010271
svu_top,synth_cells,110228
svu_top,timed_endpoints,110500
svu_top,wire_length_um,963139
