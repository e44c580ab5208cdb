name,figure,value
ctcdec,cell_area_um2,2.07179e+06
ctcdec,core_area_um2,5.29943e+06
ctcdec,die_area_um2,9.07516e+06
ctcdec,excepted_endpoints,21240
ctcdec,exceptions,38
ctcdec,hold_slack_ns,-0.464699
ctcdec,max_delays_ns,128.845
ctcdec,multicycles,3
ctcdec,period_ns,9.615
ctcdec,setup_slack_ns,-1.06442
ctcdec,timed_endpoints,133541
ctcdec,wire_length_um,8.74538e+06
