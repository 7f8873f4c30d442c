source [file join [file dirname [info script]] load.tcl]
load_stage 10_global_route

set_routing_layers -signal Metal2-Metal5
detailed_route -droute_end_iter 64 -output_drc $report_dir/route_drc.rpt -verbose 1

# antenna rounds
# Each round reroutes the nets that got a diode, so the router's markers are counted again.
set round 0
while {[check_antennas -report_file $report_dir/antenna.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin 10
  connect_supplies
  detailed_route -droute_end_iter 64 -output_drc $report_dir/route_drc.rpt -verbose 1
}

set markers [llength [regexp -all -inline {violation type:} [read [set file [open $report_dir/route_drc.rpt]]]]]
close $file
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set report [open $report_dir/detail_route.txt w]
puts $report "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"
close $report
puts "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"

save_stage 11_detail_route
