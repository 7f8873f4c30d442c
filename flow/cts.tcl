source [file join [file dirname [info script]] load.tcl]
load_stage 8_detail_place

# Triplicated copies are locked once separated, and a wider flop in their place can't be
# legalized, so flops keep their size from here to routing.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Every clock port drives one buffer right at its pin, which then drives the clock
# gate, the clock muxes and the controllers' registers.
foreach port {clk_link clk_core clk_cfg scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  with_cells_released {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap term [$net getITerms] {sta_pin $term}] \
      -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units) - 12.0}]] \
      -buffer_name ${port}_port -net_name ${port}_port_net
  }
}

# Region trees. The sinks of each clock mux are split west and east of the mux and into
# three bands of the core's height. Each region gets a tap at the centroid of its sinks,
# a trunk of buffers from the mux down the spine and along the rows to the tap, and a
# tree of its own. The tree builder skips a net that already holds a buffer of its list
# that an earlier step inserted, so taps and trunks are marked as netlist cells.
set core_box [$block getCoreArea]
set band_height [expr {[$core_box dy] / 3}]
set trunk_step [expr {600 * $units}]
set regions {}
set macros {}
foreach {domain root} {link u_occ_link.u_mux.u_cell core u_occ_core.u_mux.u_cell cfg u_cfg_clock_mux.u_cell} {
  set mux [$block findInst $root]
  set net [[$mux findITerm X] getNet]
  dict set mux_pins $domain [sta::find_pin $root/X]
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros $inst $term
      $term disconnect
    } else {
      lappend sinks $term
    }
  }

  # a strong driver right under the mux, which is too weak for the trunks
  lassign [location $mux] x y
  with_cells_released {
    set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap term $sinks {sta_pin $term}] \
      -location [list $x [expr {$y - 3.78}]] -buffer_name ${domain}_root -net_name ${domain}_root_net]
  }
  set driver [sta::sta_to_db_inst $driver]
  $driver setSourceType NETLIST
  lassign [$driver getLocation] root_x root_y

  set parts {}
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    set band [lindex {south middle north} [expr {min(2, ($y - [$core_box yMin]) / $band_height)}]]
    dict lappend parts $band[expr {$x < $root_x ? "west" : "east"}] $term
  }

  dict for {part terms} $parts {
    set region ${domain}_$part
    set tap_x [expr {round([mean [lmap term $terms {lindex [[$term getInst] getLocation] 0}]])}]
    set tap_y [expr {round([mean [lmap term $terms {lindex [[$term getInst] getLocation] 1}]])}]
    with_cells_released {
      set tap [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap term $terms {sta_pin $term}] \
        -location [list [expr {$tap_x / double($units)}] [expr {$tap_y / double($units)}]] \
        -buffer_name ${region}_tap -net_name $region]
    }
    set tap [sta::sta_to_db_inst $tap]
    $tap setSourceType NETLIST

    # trunk, from the tap back to the mux
    set along [expr {abs($root_x - $tap_x)}]
    set length [expr {$along + abs($root_y - $tap_y)}]
    set driven [$tap findITerm A]
    for {set distance $trunk_step} {$distance < $length} {incr distance $trunk_step} {
      if {$distance <= $along} {
        set x [expr {$tap_x + ($root_x > $tap_x ? $distance : -$distance)}]
        set y $tap_y
      } else {
        set x $root_x
        set y [expr {$tap_y + ($root_y > $tap_y ? $distance - $along : $along - $distance)}]
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [sta_pin $driven]] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name ${region}_trunk -net_name ${region}_trunk_net]
      set driven [[sta::sta_to_db_inst $buffer] findITerm A]
      [$driven getInst] setSourceType NETLIST
    }
    dict set regions $region [list $domain $tap $terms]
  }
}

# SRAM branches. Each macro's clock pins get a buffer of their own beside the macro's pin
# edge, fed from the end of the trunk of the nearest core region, ahead of its tap, so
# that the branch is early and the region's own padding later leaves it alone.
dict for {macro terms} $macros {
  set centre_x [mean [lmap term $terms {lindex [$term getAvgXY] 1}]]
  set centre_y [mean [lmap term $terms {lindex [$term getAvgXY] 2}]]
  set box [$macro getBBox]
  set edge_y [expr {$centre_y - [$box yMin] < [$box yMax] - $centre_y ? [$box yMin] - 35 * $units : [$box yMax] + 35 * $units}]
  set nearest ""
  dict for {region entry} $regions {
    lassign $entry domain tap
    lassign [$tap getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $edge_y)}]
    if {$domain eq "core" && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $tap
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach term $terms {
    $term connect $feed
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap term $terms {sta_pin $term}] \
    -location [list [expr {$centre_x / $units}] [expr {$edge_y / double($units)}]] \
    -buffer_name sram_clock -net_name sram_clock_net]
  dict set sram_buffers $macro [sta::sta_to_db_inst $buffer]
}
legalize

# IHP's fanout limit of 8 binds the clock nets too: leaf clusters of at most 8 sinks and a
# buffer every 400 um inside each region tree. A leaf drives at most 8 clock pins within
# 50 um, which a buf_4 does within the slew limit. Left to choose, the builder put a buf_16
# at every leaf, 2,000 of them and 4% of the cell area.
set region_nets [lmap {region entry} $regions {[[[lindex $entry 1] findITerm X] getNet] getName}]
with_cells_released {
  clock_tree_synthesis -clk_nets [join $region_nets] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 400 \
    -sink_clustering_buffer sg13g2_buf_4
}

# The tree builder leaves a few branch nets above the fanout limit. Their loads are
# split by position into groups of at most 8, each behind a buffer of its own.
foreach net [sta::find_all_clk_nets] {
  set terms [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $terms] <= 8} {
    continue
  }
  set terms [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $terms]
  set groups [expr {([llength $terms] + 7) / 8}]
  set size [expr {([llength $terms] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $terms]} {incr first $size} {
    set group [lrange $terms $first [expr {$first + $size - 1}]]
    set x [mean [lmap term $group {lindex [$term getAvgXY] 1}]]
    set y [mean [lmap term $group {lindex [$term getAvgXY] 2}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap term $group {sta_pin $term}] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name clock_split -net_name clock_split_net
  }
  puts "split [$net getName]: [llength $terms] loads into $groups groups"
}
legalize

# Region balance. Every region tree is padded at its tap to the slowest one, counted
# from its clock mux, so that scan_clk, which enters at the muxes, also sees one
# balanced tree in shift.
set latencies {}
dict for {region entry} $regions {
  lassign $entry domain tap terms
  set latency [expr {[mean [arrivals [lmap term $terms {sta_pin $term}]]] - [arrivals [dict get $mux_pins $domain]]}]
  dict set latencies $region $latency
}
set slowest [tcl::mathfunc::max {*}[dict values $latencies]]
dict for {region entry} $regions {
  lassign $entry domain tap terms
  set probe [sta_pin [$tap findITerm A]]
  set target [expr {[arrivals $probe] + $slowest - [dict get $latencies $region]}]
  set added [pad [list $probe] [list $probe] $target [location $tap] $region]
  puts [format "region %-15s %5d sinks, tree %.3f ns, %d delay cells" $region [llength $terms] [dict get $latencies $region] $added]
}
legalize

for {set pass 0} {$pass < 3} {incr pass} {
  set below {}
  set latency {}
  dict for {region entry} $regions {
    lassign $entry domain tap
    set sinks [walk [[$tap findITerm X] getNet]]
    set offset [arrivals [dict get $mux_pins $domain]]
    foreach sink $sinks time [arrivals [lmap sink $sinks {sta_pin $sink}]] {
      dict set latency $sink [expr {$time - $offset}]
    }
  }
  set highest [tcl::mathfunc::max {*}[dict values $latency]]
  puts [format "trim pass %d: trees from %.3f to %.3f ns" $pass [tcl::mathfunc::min {*}[dict values $latency]] $highest]
  if {$pass == 2} {
    break
  }
  set trimmed 0
  dict for {region entry} $regions {
    trim [[[lindex $entry 1] findITerm X] getNet]
  }
  puts "  $trimmed subtrees delayed"
  legalize
}

proc domain_sinks {domain} {
  set pins {}
  dict for {region entry} $::regions {
    if {[lindex $entry 0] eq $domain} {
      lappend pins {*}[lmap term [lindex $entry 2] {sta_pin $term}]
    }
  }
  return $pins
}

# Controller branches. The controllers' own registers hang on the ungated clock beside
# the gate, and a delay chain brings them to the mean arrival of their domain.
foreach domain {link core} {
  set net [[[$block findInst u_occ_$domain.u_gate.u_cell] findITerm CLK] getNet]
  set terms [lmap term [$net getITerms] {expr {[$term isInputSignal] && ![[$term getInst] isDoNotTouch] ? $term : [continue]}}]
  set pins [lmap term $terms {sta_pin $term}]
  dict set controller_pins $domain $pins
  set target [mean [arrivals [domain_sinks $domain]]]
  set added [pad $pins $pins $target [location [[lindex $terms 0] getInst]] occ_$domain]
  puts [format "controller %s: %d registers at %.3f ns against the domain's %.3f ns, %d delay cells" \
    $domain [llength $pins] [mean [arrivals $pins]] $target $added]
}

# SRAM branch delay, 0.3 ns ahead of the core registers' mean arrival. The early clock
# helps both the read path and the hold on the macro inputs.
set core_mean [mean [arrivals [domain_sinks core]]]
dict for {macro buffer} $sram_buffers {
  set pins [lmap term [dict get $macros $macro] {sta_pin $term}]
  set added [pad [list [sta_pin [$buffer findITerm A]]] $pins [expr {$core_mean - 0.3}] [location $buffer] sram]
  puts [format "macro %s: %.3f ns against the registers' %.3f ns, %d delay cells" [$macro getName] [mean [arrivals $pins]] $core_mean $added]
}

# Root padding of clk_link. The window of 2.1 to 2.7 ns matches the internal clock
# delay of the receiver and serializer macros on the shared root, so delay cells
# between the port buffer and the gate centre the domain in it. The aim here is 2.28 ns
# rather than the window's centre of 2.4 ns: in run r10 the domain's midpoint rose by
# 0.12 ns from this stage (2.406 ns at placement parasitics) to the extracted routed
# database (2.524 ns, sinks at 2.384 to 2.663 ns), most of it on its latest sinks.
set gate [$block findInst u_occ_link.u_gate.u_cell]
set net [[$gate findITerm CLK] getNet]
set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [sta_pin $term] : [continue]}}]
set link_arrivals [arrivals [concat [domain_sinks link] [dict get $controller_pins link]]]
set centre [expr {([tcl::mathfunc::min {*}$link_arrivals] + [tcl::mathfunc::max {*}$link_arrivals]) / 2}]
set probe [sta_pin [$gate findITerm CLK]]
with_cells_released {
  set added [pad $loads [list $probe] [expr {[arrivals $probe] + 2.28 - $centre}] [location $gate] link_root]
}
puts [format "clk_link root: centre %.3f ns before padding, %d delay cells" $centre $added]
legalize

foreach domain {link core cfg} {
  set times [arrivals [domain_sinks $domain]]
  puts [format "%s registers: %.3f to %.3f ns, mean %.3f ns" $domain \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# Port budgets follow the tree, so the constraints are read again now that it is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_max_transition 1.5 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners with the constraints' hold uncertainty and a small
# margin. As at placement, case analysis is released so that shift paths get hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -setup -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70
connect_supplies
legalize
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

report_design_area
save_stage 9_cts
