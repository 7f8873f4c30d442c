# usage: openroad -no_init -exit flow/rc_compare.tcl with FLOW_DIR holding 10_global_route and
# 11_detail_route, SPEF_slow and SPEF_fast from sign-off, and RC_SETTINGS naming the wire figures
# to judge (default: the platform's, with the global route's capacitance spread)
set out_dir $::env(FLOW_DIR)/rc_compare
set settings [expr {[info exists ::env(RC_SETTINGS)] ? $::env(RC_SETTINGS) : ""}]
set label [expr {$settings eq "" ? "flow" : [file rootname [file tail $settings]]}]
set corners {slow fast}
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

# One session for each source of parasitics, since estimates and a SPEF can't be
# unloaded. Each writes its per-net figures, endpoint slacks and insertion delays.
if {[info exists ::env(RC_SESSION)]} {
  source [file join [file dirname [info script]] load.tcl]
  set session $::env(RC_SESSION)
  set dir $out_dir/[expr {$session eq "extracted" ? "extracted" : $label}]
  file mkdir $dir

  # The global routing estimate reads the guides saved by the global route stage.
  set ::clock_tree_built 1
  load_stage [expr {$session eq "global_routing" ? "10_global_route" : "11_detail_route"}]
  set_propagated_clock [all_clocks]

  # parasitics
  set tech [ord::get_db_tech]
  if {$session eq "extracted"} {
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF_$corner)
    }
  } else {
    if {$settings ne ""} {
      source $settings
    } elseif {$session eq "global_routing"} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set scene [sta::find_scene $corner]
        foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
          set layer [$tech findLayer $name]
          est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
            [expr {$scale * [est::layer_capacitance $layer $scene]}]
        }
      }
    }
    estimate_parasitics -$session -spef_file $dir/$session.spef
    set file [open $dir/${session}_wire_rc.txt w]
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      puts $file [list $corner \
        signal [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]] \
        clock [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]]
    }
    close $file
  }

  # endpoint slacks, setup at slow and hold at fast
  set file [open $dir/${session}_slack.txt w]
  foreach {check side corner} {setup max slow hold min fast} {
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
      puts $file [list $check $corner [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    }
  }
  close $file

  # Insertion delay of a sink is the rising arrival at its clock pin, midway between the
  # early and the late one, as in the clock check.
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set times [dict create]
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} {
          dict lappend times [list $scene $clock] [$path arrival]
        }
      }
      $paths finish
    }
    dict for {key values} $times {
      dict lappend arrivals $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
    }
  }
  set file [open $dir/${session}_insertion.txt w]
  dict for {key values} $arrivals {
    puts $file [list {*}$key [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  close $file

  # wire length per layer and vias per cut layer of every routed net, and the clock nets
  if {$session eq "extracted"} {
    set clock_nets [dict create]
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
          dict set clock_nets [string map {\\ ""} [get_full_name $net]] 1
        }
      }
    }
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL"} {
          dict set clock_nets [string map {\\ ""} [[$port getNet] getName]] 1
        }
      }
    }

    set dbu [$block getDbUnitsPerMicron]
    set cut_above {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}
    set decoder [odb::dbWireDecoder]
    set file [open $dir/wires.txt w]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} {
        continue
      }
      set lengths [dict create]
      set points [dict create]
      set layer ""
      set last ""
      $decoder begin $wire
      while {[set op [$decoder next]] != 12} {
        switch $op {
          0 - 2 - 3 {
            set layer [[$decoder getLayer] getName]
            set last ""
          }
          1 {
            set layer [[$decoder getLayer] getName]
            set last [expr {[dict exists $points [$decoder getJunctionValue]] ? [dict get $points [$decoder getJunctionValue]] : ""}]
          }
          4 - 5 {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
              dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
            dict set points [$decoder getJunctionId] $point
          }
          6 - 7 {
            set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            dict incr lengths [dict get $cut_above [[$via getBottomLayer] getName]]
            set layer [[$decoder getLayer] getName]
            dict set points [$decoder getJunctionId] $last
          }
        }
      }
      set name [string map {\\ ""} [$net getName]]
      set row [list $name [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]]
      foreach name [concat $metals $cuts] {
        set value [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
        lappend row [expr {$name in $metals ? $value / double($dbu) : $value}]
      }
      puts $file $row
    }
    close $file
  }

  file mkdir $dir/done
  close [open $dir/done/$session w]
  exit
}

# sessions
file mkdir $out_dir
foreach session {extracted placement global_routing} {
  set dir $out_dir/[expr {$session eq "extracted" ? "extracted" : $label}]
  file mkdir $dir
  file delete $dir/done/$session
  set ::env(RC_SESSION) $session
  puts "session $session ($label), log $dir/$session.log"
  catch {exec openroad -no_init -no_splash -exit [info script] >& $dir/$session.log}
  if {![file exists $dir/done/$session]} {
    error "session $session stopped, see $dir/$session.log"
  }
}
unset ::env(RC_SESSION)

# net capacitance (fF) and resistance (ohm) of every net in a SPEF, coupling grounded
proc spef_totals {path} {
  set file [open $path]
  set totals [dict create]
  set names [dict create]
  set section ""
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[string index $line 0] ne "*"} {
      if {$section eq "*CAP"} {
        set cap [expr {$cap + [lindex $fields end]}]
      } elseif {$section eq "*RES"} {
        set res [expr {$res + [lindex $fields end]}]
      }
      continue
    }
    set key [lindex $fields 0]
    switch -- $key {
      *C_UNIT {
        set c_scale [expr {[lindex $fields 1] * [dict get {PF 1e3 FF 1.0} [lindex $fields 2]]}]
      }
      *R_UNIT {
        set r_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
      }
      *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
        set section $key
      }
      *D_NET {
        set net [string map {\\ ""} [lindex $fields 1]]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set cap 0.0
        set res 0.0
      }
      *END {
        dict set totals $net [list [expr {$cap * $c_scale}] [expr {$res * $r_scale}]]
        set section ""
      }
      default {
        if {$section eq "*NAME_MAP"} {
          dict set names $key [string map {\\ ""} [lindex $fields 1]]
        }
      }
    }
  }
  close $file
  return $totals
}

# mean and standard deviation of a list
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 nan nan}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $count $mean [expr {sqrt($square / $count)}]]
}

# least squares through the origin, by the normal equations
proc fit {rows columns} {
  set size [llength $columns]
  set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows {
    lassign $row target terms
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $terms $i]
      if {$a == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $terms $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $a * $target}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k $i} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
        set pivot $k
      }
    }
    set swap [lindex $matrix $i]
    lset matrix $i [lindex $matrix $pivot]
    lset matrix $pivot $swap
    if {[lindex $matrix $i $i] == 0} {
      error "the fit has no data for [lindex $columns $i]"
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set result [dict create]
  for {set i 0} {$i < $size} {incr i} {
    dict set result [lindex $columns $i] [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $result
}

set report [open $out_dir/$label.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}

# nets, their class and their routed wires
set wires [dict create]
set file [open $out_dir/extracted/wires.txt]
while {[gets $file line] >= 0} {
  dict set wires [lindex $line 0] [lrange $line 1 end]
}
close $file

set parasitics [dict create]
foreach corner $corners {
  dict set parasitics extracted $corner [spef_totals $::env(SPEF_$corner)]
  foreach session {placement global_routing} {
    dict set parasitics $session $corner [spef_totals $out_dir/$label/${session}_$corner.spef]
  }
}

# Nets under 1 fF of extracted wire are left out of the ratios, whose spread they would
# set. They carry little delay.
say "net parasitics, estimate over extraction, $label figures (nets over 1 fF extracted)"
say [format "%-15s %-5s %-6s %6s %7s %7s %7s %7s %7s %7s" source corner class nets "C mean" "C sd" "C sum" "C >50fF" "R mean" "R sd"]
foreach session {placement global_routing} {
  foreach corner $corners {
    set extracted [dict get $parasitics extracted $corner]
    set estimated [dict get $parasitics $session $corner]
    foreach class {signal clock} {
      set c_ratios {}
      set c_long_ratios {}
      set r_ratios {}
      set c_sum_est 0.0
      set c_sum_ext 0.0
      dict for {net values} $extracted {
        lassign $values c_ext r_ext
        if {$c_ext < 1.0 || ![dict exists $estimated $net] || ![dict exists $wires $net]
            || [lindex [dict get $wires $net] 0] ne $class} {
          continue
        }
        lassign [dict get $estimated $net] c_est r_est
        lappend c_ratios [expr {$c_est / $c_ext}]
        if {$c_ext > 50.0} {
          lappend c_long_ratios [expr {$c_est / $c_ext}]
        }
        if {$r_ext > 0} {
          lappend r_ratios [expr {$r_est / $r_ext}]
        }
        set c_sum_est [expr {$c_sum_est + $c_est}]
        set c_sum_ext [expr {$c_sum_ext + $c_ext}]
      }
      lassign [spread $c_ratios] count c_mean c_sd
      lassign [spread $c_long_ratios] - c_long_mean
      lassign [spread $r_ratios] - r_mean r_sd
      say [format "%-15s %-5s %-6s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $session $corner $class $count \
        $c_mean $c_sd [expr {$c_sum_est / $c_sum_ext}] $c_long_mean $r_mean $r_sd]
    }
  }
}

# Per-layer fit on the routed wires. Capacitance is per um of each metal; resistance is
# per um of each metal and per via of each cut layer.
say ""
say "per-layer fit on the routed wires (C fF/um with coupling, R ohm/um and ohm per via)"
set fitted [dict create]
foreach corner $corners {
  set extracted [dict get $parasitics extracted $corner]
  foreach class {signal clock} {
    set columns [concat $metals $cuts]
    foreach name $columns {
      set total($name) 0.0
    }
    dict for {net row} $wires {
      if {[lindex $row 0] eq $class} {
        foreach name $columns value [lrange $row 1 end] {
          set total($name) [expr {$total($name) + $value}]
        }
      }
    }
    set used_metals [lmap name $metals {expr {$total($name) > 0 ? $name : [continue]}}]
    set used_cuts [lmap name $cuts {expr {$total($name) > 0 ? $name : [continue]}}]
    set metal_columns [lmap name $used_metals {expr {[lsearch $columns $name] + 1}}]
    set cut_columns [lmap name $used_cuts {expr {[lsearch $columns $name] + 1}}]
    set c_rows {}
    set r_rows {}
    dict for {net row} $wires {
      if {[lindex $row 0] ne $class || ![dict exists $extracted $net]} {
        continue
      }
      lassign [dict get $extracted $net] c_ext r_ext
      set metal_terms [lmap index $metal_columns {lindex $row $index}]
      lappend c_rows [list $c_ext $metal_terms]
      lappend r_rows [list $r_ext [concat $metal_terms [lmap index $cut_columns {lindex $row $index}]]]
    }
    set c_fit [fit $c_rows $used_metals]
    set r_fit [fit $r_rows [concat $used_metals $used_cuts]]
    dict set fitted $corner $class c $c_fit
    dict set fitted $corner $class r $r_fit
    set c_quality {}
    foreach row $c_rows {
      lassign $row c_ext terms
      if {$c_ext >= 1.0} {
        lappend c_quality [expr {[tcl::mathop::+ {*}[lmap term $terms name $used_metals {expr {$term * [dict get $c_fit $name]}}]] / $c_ext}]
      }
    }
    lassign [spread $c_quality] count mean sd
    say "$corner $class: [llength $c_rows] nets, fitted C over extracted mean [format %.3f $mean] sd [format %.3f $sd]"
    say "  C [join [lmap name $used_metals {format "%s %.4f" $name [dict get $c_fit $name]}] {, }]"
    say "  R [join [lmap name [concat $used_metals $used_cuts] {format "%s %.4g" $name [dict get $r_fit $name]}] {, }]"
  }
}

# Placement estimates have no layers. Their wire figures are fitted against the length
# that the estimate used, its capacitance over its per-um figure. The resistance is fitted
# to the metal alone, with the fitted via resistance taken off, because the estimate puts
# a via at each pin and a leaf net's many vias lie in parallel branches.
say ""
say "wire figures for placement estimates, fitted on the placement estimate's lengths"
set wire_rc [dict create]
set file [open $out_dir/$label/placement_wire_rc.txt]
while {[gets $file line] >= 0} {
  dict set wire_rc [lindex $line 0] [lrange $line 1 end]
}
close $file
foreach corner $corners {
  set extracted [dict get $parasitics extracted $corner]
  set estimated [dict get $parasitics placement $corner]
  foreach class {signal clock} {
    lassign [dict get [dict get $wire_rc $corner] $class] r_now c_now
    set c_per_um [expr {$c_now * 1e9}]
    set r_per_um [expr {$r_now * 1e-6}]
    set via_fit [dict get $fitted $corner $class r]
    set c_rows {}
    set r_rows {}
    dict for {net values} $extracted {
      if {![dict exists $estimated $net] || ![dict exists $wires $net] || [lindex [dict get $wires $net] 0] ne $class} {
        continue
      }
      lassign $values c_ext r_ext
      lassign [dict get $estimated $net] c_est r_est
      set length [expr {$c_est / $c_per_um}]
      lappend c_rows [list $c_ext [list $length]]
      set r_metal $r_ext
      foreach name $cuts count [lrange [dict get $wires $net] end-[expr {[llength $cuts] - 1}] end] {
        if {$count > 0} {
          set r_metal [expr {$r_metal - $count * [dict get $via_fit $name]}]
        }
      }
      lappend r_rows [list $r_metal [list $length]]
    }
    set c_fit [dict get [fit $c_rows length] length]
    set r_fit [dict get [fit $r_rows length] length]
    dict set fitted $corner $class wire [list $r_fit $c_fit]
    say [format "%s %s: %d nets, C %.4f fF/um (now %.4f), R %.4f ohm/um (now %.4f)" $corner $class \
      [llength $c_rows] $c_fit $c_per_um $r_fit $r_per_um]
  }
}

# figures in the units of set_layer_rc and set_wire_rc (kohm and pF per um)
say ""
say "fitted figures as commands"
foreach corner $corners {
  set c_fit [dict get $fitted $corner signal c]
  set r_fit [dict get $fitted $corner signal r]
  dict for {name value} $c_fit {
    say [format "set_layer_rc -corner %s -layer %s -resistance %.4E -capacitance %.4E" $corner $name \
      [expr {[dict get $r_fit $name] * 1e-3}] [expr {$value * 1e-3}]]
  }
  dict for {name value} $r_fit {
    if {$name in $::cuts} {
      say [format "set_layer_rc -corner %s -via %s -resistance %.4E" $corner $name [expr {$value * 1e-3}]]
    }
  }
  foreach class {signal clock} {
    lassign [dict get $fitted $corner $class wire] r_fit c_fit
    say [format "set_wire_rc -corner %s -%s -resistance %.4E -capacitance %.4E" $corner $class \
      [expr {$r_fit * 1e-3}] [expr {$c_fit * 1e-3}]]
  }
}

# slack on the same endpoints, the worst 200 by extraction
proc slacks {path} {
  set result [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line check corner pin slack
    set key [list $check $pin]
    if {![dict exists $result $key] || $slack < [dict get $result $key]} {
      dict set result $key $slack
    }
  }
  close $file
  return $result
}
set extracted_slack [slacks $out_dir/extracted/extracted_slack.txt]
say ""
say "slack on the worst 200 endpoints by extraction, estimate minus extraction (ns)"
say [format "%-15s %-11s %8s %8s %8s %8s %8s" source check "ext wns" "est wns" "mean" "sd" "max abs"]
foreach session {placement global_routing} {
  set estimated_slack [slacks $out_dir/$label/${session}_slack.txt]
  foreach check {setup hold} corner {slow fast} {
    set ends [lsort -real -stride 2 -index 1 [dict filter $extracted_slack script {key value} {expr {[lindex $key 0] eq $check}}]]
    set ends [lrange $ends 0 399]
    set differences {}
    set worst_est ""
    set missing 0
    foreach {key value} $ends {
      if {![dict exists $estimated_slack $key]} {
        incr missing
        continue
      }
      set est [dict get $estimated_slack $key]
      lappend differences [expr {$est - $value}]
      if {$worst_est eq "" || $est < $worst_est} {
        set worst_est $est
      }
    }
    lassign [spread $differences] count mean sd
    set max_abs [tcl::mathfunc::max {*}[lmap value $differences {expr {abs($value)}}]]
    say [format "%-15s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f%s" $session "$check $corner" [lindex $ends 1] $worst_est \
      $mean $sd $max_abs [expr {$missing ? " ($missing endpoints unmatched)" : ""}]]
  }
}

# insertion delay per clock
proc insertion {path} {
  set result [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line corner clock sinks low mean high
    dict set result [list $corner $clock] [list $low $mean $high]
  }
  close $file
  return $result
}
set extracted_insertion [insertion $out_dir/extracted/extracted_insertion.txt]
say ""
say "insertion delay, min / mean / max (ns)"
foreach session {placement global_routing} {
  set estimated_insertion [insertion $out_dir/$label/${session}_insertion.txt]
  foreach corner $corners {
    foreach clock {clk_link clk_core} {
      set key [list $corner $clock]
      lassign [dict get $extracted_insertion $key] ext_low ext_mean ext_high
      lassign [dict get $estimated_insertion $key] est_low est_mean est_high
      say [format "%-15s %-5s %-9s extracted %.3f / %.3f / %.3f estimated %.3f / %.3f / %.3f difference %+.3f / %+.3f / %+.3f" \
        $session $corner $clock $ext_low $ext_mean $ext_high $est_low $est_mean $est_high \
        [expr {$est_low - $ext_low}] [expr {$est_mean - $ext_mean}] [expr {$est_high - $ext_high}]]
    }
  }
}
close $report
