name,figure,value
tumen_dc,bench_cycles,2765
tumen_dc,bench_traffic_end_ns,76814
tumen_dc,bench_traffic_start_ns,52773
tumen_dc,bench_zs_cycles,80
tumen_dc,bench_zs_lanes,3
tumen_dc,cell_area_um2,1.23736e+06
tumen_dc,core_area_um2,4.80268e+06
tumen_dc,die_area_um2,4.86083e+06
tumen_dc,excepted_endpoints,18154
tumen_dc,exceptions,44
tumen_dc,hold_slack_ns,0.032661
tumen_dc,max_delays_ns,79.945
tumen_dc,period_ns,8.695
tumen_dc,power_mw,115.22
tumen_dc,setup_slack_ns,0.056805
tumen_dc,synth_cells,92096
tumen_dc,timed_endpoints,80972
tumen_dc,wire_length_um,5.3126e+06
tumen_dc,zs_lane_cycles,240
