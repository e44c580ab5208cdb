name,figure,value
ctcdec,bench_bist_cycles,20505
ctcdec,bench_frame_cycles,115.3
ctcdec,bench_frame_cycles_max,142
ctcdec,bench_result_latency_cycles,178
ctcdec,bench_same_channel_frame_cycles,115.7
ctcdec,bench_sustained_end_ns,1.29742e+06
ctcdec,bench_sustained_start_ns,978107
ctcdec,cell_area_um2,2.25618e+06
ctcdec,core_area_um2,5.29943e+06
ctcdec,die_area_um2,9.07516e+06
ctcdec,excepted_endpoints,109678
ctcdec,exceptions,42
ctcdec,hold_slack_ns,0.038638
ctcdec,max_delays_ns,128.845
ctcdec,multicycles,3
ctcdec,period_ns,9.615
ctcdec,power_mw,117.896
ctcdec,result_latency_over_frame_cycles,62.7
ctcdec,setup_slack_ns,0.228249
ctcdec,synth_cells,220244
ctcdec,timed_endpoints,136643
ctcdec,wire_length_um,1.02822e+07
