source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]

# Triplicated copies are locked once separated, and a wider flop in their place can't be
# legalized, so flops keep their size from here to routing.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Metal2 carries most pin access, so it is derated hardest. The same figures were used
# for the placer's congestion estimate.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# tee expands its argument as a list in its own scope, so the command is built as one.
tee -variable route_log [list global_route -congestion_iterations 50 \
  -congestion_report_file [congestion_report $report_dir/congestion.rpt] -allow_congestion -verbose]

# Repair with global-route parasitics, whose layer figures flow/rc.tcl fits to sign-off's
# extraction at each corner. On the worst paths the estimate still read about 0.04 ns
# better than extraction (run r09), hence the setup margin.
# As in the earlier stages, case analysis is released so that shift paths get hold repair.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
global_route -start_incremental
with_cells_released repair_design
repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file [congestion_report $report_dir/congestion.rpt] -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antenna diodes from the global routes. The margin covers the longer wires that the
# detailed router makes, so that few nets need a second round after it.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
connect_supplies
check_placement -verbose

# The table and the picture are written ahead of the overflow check, so that a failed
# route can be looked at.
set report [open $report_dir/global_route.txt w]
puts $report [string range $route_log [string first "Final congestion report" $route_log] end]
close $report
save_image -width 2000 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/congestion.png
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "no congestion table in the global route log"
}
if {$overflow > 0} {
  error "global route overflow of $overflow, see $report_dir/congestion.rpt"
}

save_stage 10_global_route
