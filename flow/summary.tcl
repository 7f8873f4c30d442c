source [file join [file dirname [info script]] load.tcl]

# the placed design by default, the clock tree stage into a folder of its own
set stage [expr {[info exists ::env(SUMMARY_STAGE)] ? $::env(SUMMARY_STAGE) : "8_detail_place"}]
set tree_built [expr {[scan $stage %d] >= 9}]
load_stage $stage
if {$tree_built} {
  set report_dir $report_dir/cts
  file mkdir $report_dir
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# utilization: cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($units) * [$core dy] / double($units)}]
set cell_area 0.0
set macro_area 0.0
set counts {cells 0 macros 0 flops 0 buffers 0 ties 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($units) * [$master getHeight] / double($units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  set name [$master getName]
  if {[string match sg13g2_*df* $name]} {
    dict incr counts flops
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
}
set report [open $report_dir/summary.txt w]
puts $report [format "core %.0f x %.0f um, %.3f mm2" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] [expr {$core_area / 1e6}]]
puts $report [format "cells %d (flip-flops %d, buffers %d, ties %d), %.3f mm2" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts ties] [expr {$cell_area / 1e6}]]
puts $report [format "macros %d, %.3f mm2" [dict get $counts macros] [expr {$macro_area / 1e6}]]
puts $report [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock tree cells are the buffers and delay cells that drive a clock net
if {$tree_built} {
  set clock_cells {buffers 0 delays 0}
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_dlygate* $name]} {
      dict incr clock_cells delays
    } elseif {[string match sg13g2_buf_* $name]} {
      dict incr clock_cells buffers
    }
  }
  puts $report [format "clock tree: %d buffers, %d delay cells" [dict get $clock_cells buffers] [dict get $clock_cells delays]]
}
close $report

# congestion at global route, with the derating the router will use
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Before the tree, a clock net of thousands of sinks overruns the router.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file [congestion_report $report_dir/congestion.rpt] -verbose

# layout picture
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -width 2000 $report_dir/layout.png
