name,figure,value
ctcdec,bench_bist_cycles,20505
ctcdec,bench_frame_cycles,118.8
ctcdec,bench_result_latency_cycles,161.8
ctcdec,bench_same_channel_frame_cycles,125.6
ctcdec,bench_sustained_end_ns,1.30717e+06
ctcdec,bench_sustained_start_ns,978318
ctcdec,cell_area_um2,2.12238e+06
ctcdec,core_area_um2,5.29943e+06
ctcdec,die_area_um2,9.07516e+06
ctcdec,excepted_endpoints,106618
ctcdec,exceptions,42
ctcdec,hold_slack_ns,-0.031032
ctcdec,max_delays_ns,128.845
ctcdec,multicycles,3
ctcdec,period_ns,9.615
ctcdec,power_mw,115.512
ctcdec,result_latency_over_frame_cycles,43
ctcdec,setup_slack_ns,0.107403
ctcdec,synth_cells,192893
ctcdec,timed_endpoints,134317
ctcdec,wire_length_um,8.82321e+06
