name,figure,value
tumen_dc,bench_cycles,2765
tumen_dc,bench_traffic_end_ns,76814
tumen_dc,bench_traffic_start_ns,52773
tumen_dc,bench_zs_cycles,80
tumen_dc,bench_zs_lanes,3
tumen_dc,cell_area_um2,1.27132e+06
tumen_dc,core_area_um2,4.87963e+06
tumen_dc,die_area_um2,4.91922e+06
tumen_dc,excepted_endpoints,18258
tumen_dc,exceptions,44
tumen_dc,hold_slack_ns,0.008506
tumen_dc,max_delays_ns,79.945
tumen_dc,period_ns,8.695
tumen_dc,power_mw,118.015
tumen_dc,setup_slack_ns,0.189731
tumen_dc,synth_cells,92989
tumen_dc,timed_endpoints,81939
tumen_dc,wire_length_um,5.39148e+06
tumen_dc,zs_lane_cycles,240
