source [file join [file dirname [info script]] load.tcl]

# one mode per session, at the slow corner for setup and both corners for hold
set mode $::env(MODE)
set stage $::env(REPORT_STAGE)
read_db $flow_dir/$stage.odb

# From the clock tree on, clocks are propagated and port budgets follow the tree, and
# the reports go to a folder of their own.
set tree_built [expr {[scan $stage %d] >= 9}]
if {$tree_built} {
  set ::clock_tree_built 1
  set report_dir $report_dir/cts
  file mkdir $report_dir
}
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
source $flow_scripts/rc.tcl
estimate_parasitics -placement
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

proc slack_summary {group side corner} {
  set options [list -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1]
  if {$group ne "all"} {
    lappend options -path_group $group
  }
  set paths [find_timing_paths {*}$options]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

set report [open $report_dir/timing_$mode.txt w]
puts $report "$mode at $stage, placement parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks"
puts $report [format "%-12s %-5s %-5s %9s %10s %8s %9s" group check corner wns_ns tns_ns failing endpoints]
# Groups by capture clock, then the recovery and removal checks. Crossings bounded by
# set_max_delay count in the group of their capture clock.
set groups [lmap clock [lsort [all_clocks]] {get_name $clock}]
if {[lsearch -exact [sta::path_group_names] asynchronous] >= 0} {
  lappend groups asynchronous
}
foreach group [concat $groups all] {
  foreach {side corner} {max slow max fast min slow min fast} {
    lassign [slack_summary $group $side $corner] worst total failing endpoints
    if {!$endpoints} {
      continue
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-12s %-5s %-5s %9.3f %10.3f %8d %9d" $group $check $corner $worst $total $failing $endpoints]
  }
}
close $report

# worst paths of each group at the slow corner
set paths_file $report_dir/paths_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $paths_file
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $paths_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_file
