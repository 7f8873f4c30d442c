source [file join [file dirname [info script]] load.tcl]
load_stage 7_chains

# Spare cells, so that a late logic fix to the released block needs new metal only.
# Clusters stand on a square grid over the standard-cell area: the core less each macro
# and its channel, and less the placement blockages, all found by query. Each cluster
# holds two inverters, a two-input NAND and NOR, an AND-OR (a21o), a 2:1 multiplexer, a
# buffer and two scan flip-flops with reset, and three tie-low cells that hold every
# input low, eight loads or fewer on each (the kit's fanout limit is 8). The flip-flops
# are held in reset (RESET_B low) and off the scan chains (SCE low), and take their clock
# from the root net of the domain of the nearest flip-flop, so that the tree builder
# counts them as sinks. The gates and ties are dont_touch; the flip-flops stay free,
# since a dont_touch sink stops the tree builder. Detailed placement legalizes them.
#
# The clusters take 1.1% of the standard-cell area placed at this stage, tie cells aside
# (detailed placement shares and removes most of them). The clock tree, the repairs and
# the shared ties take the standard cells from 1.130 mm2 here to 1.237 mm2 in the routed
# database of run r14, 9.5% more, so the spares come to about 1% of the routed cell area.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

# role, master, the tie of each input pin (by pin name)
set contents {
  inv_a   sg13g2_inv_1      {A tie_a}
  inv_b   sg13g2_inv_1      {A tie_a}
  nand    sg13g2_nand2_1    {A tie_a B tie_a}
  nor     sg13g2_nor2_1     {A tie_a B tie_a}
  andor   sg13g2_a21o_1     {A1 tie_b A2 tie_b B1 tie_b}
  mux     sg13g2_mux2_1     {A0 tie_b A1 tie_b S tie_b}
  buf     sg13g2_buf_2      {A tie_b}
  flop_a  sg13g2_sdfrbpq_1  {D tie_c SCD tie_c SCE tie_c RESET_B tie_c}
  flop_b  sg13g2_sdfrbpq_1  {D tie_c SCD tie_c SCE tie_c RESET_B tie_c}
  tie_a   sg13g2_tielo      {}
  tie_b   sg13g2_tielo      {}
  tie_c   sg13g2_tielo      {}
}
set share 0.011
set macro_clearance 50.0
set edge_clearance 10.0

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}
proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::units) / $::units}]
}

# standard-cell area placed now, tie cells aside, and the area of one cluster
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap|tielo|tiehi)} [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set cluster_area 0.0
foreach {role name pins} $contents {
  set cluster_area [expr {$cluster_area + [area [master $name]]}]
}
set wanted [expr {max(1, round($share * $cell_area / $cluster_area))}]

# where standard cells may stand: the core, away from its edges, the macros and blockages
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $macro_clearance * $units}] [expr {[$box yMin] - $macro_clearance * $units}] \
      [expr {[$box xMax] + $macro_clearance * $units}] [expr {[$box yMax] + $macro_clearance * $units}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free {x y} {
  set margin [expr {$::edge_clearance * $::units}]
  if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin ||
      $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
proc grid_points {pitch} {
  set points {}
  set step [expr {round($pitch * $::units)}]
  for {set y [expr {[$::core yMin] + $step / 2}]} {$y < [$::core yMax]} {incr y $step} {
    for {set x [expr {[$::core xMin] + $step / 2}]} {$x < [$::core xMax]} {incr x $step} {
      if {[free $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# The pitch steps down by 0.5 um from twice the even spread over the whole core, and the
# first grid whose free points number the clusters wanted or more is taken. The count
# does not fall steadily with the pitch, so the grid may hold a few clusters more.
set pitch [expr {2.0 * sqrt([$core dx] * double([$core dy]) / $wanted) / $units}]
while {[llength [set points [grid_points $pitch]]] < $wanted} {
  set pitch [expr {$pitch - 0.5}]
  if {$pitch < 20.0} {
    error "no spare grid gives $wanted clusters"
  }
}

# the clock root net of each domain, and the flip-flops on it
set sinks {}
foreach {domain root} {link u_occ_link.u_mux.u_cell core u_occ_core.u_mux.u_cell cfg u_cfg_clock_mux.u_cell} {
  set net [[[$block findInst $root] findITerm X] getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $x $y $net $domain]
    }
  }
}
proc nearest_root {x y} {
  set best ""
  foreach sink $::sinks {
    lassign $sink sx sy net domain
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found [list $net $domain]
    }
  }
  return $found
}

# Each cluster's cells in two rows around its grid point: the gates and ties, and the
# flip-flops above them.
set row [expr {round(3.78 * $units)}]
set site [expr {round(0.48 * $units)}]
set count 0
set domains {}
foreach point $points {
  lassign $point px py
  set prefix spare_$count
  set nets {}
  foreach tie {tie_a tie_b tie_c} {
    # a net named like its cell would have the cell renamed (flow/eco.tcl)
    dict set nets $tie [odb::dbNet_create $block ${prefix}_low_[string index $tie end]]
  }
  lassign [nearest_root $px $py] clock_net domain
  dict incr domains $domain
  set widths {0 0 1 0}
  foreach {role name pins} $contents {
    set inst [odb::dbInst_create $block [master $name] ${prefix}_$role]
    set master [$inst getMaster]
    set line [expr {[$master isSequential] ? 1 : 0}]
    dict set widths $line [expr {[dict get $widths $line] + [$master getWidth]}]
    dict lappend members $line $inst
    if {[string match tie_* $role]} {
      [$inst findITerm L_LO] connect [dict get $nets $role]
      $inst setDoNotTouch 1
      continue
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach line {0 1} {
    set x [expr {$px - [dict get $widths $line] / 2}]
    set x [expr {$x - ($x - [$core xMin]) % $site}]
    set y [expr {$py + ($line - 1) * $row}]
    set y [expr {$y - ($y - [$core yMin]) % $row}]
    foreach inst [dict get $members $line] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
  set members {}
  incr count
}
connect_supplies

set report [open $report_dir/spares.txt w]
puts $report [format "spare clusters %d at a pitch of %.1f um, %d cells, %.0f um2 (%.2f%% of %.0f um2 of standard cells placed, ties aside), clocked by %s" \
  $count $pitch [expr {$count * [llength $contents] / 3}] [expr {$count * $cluster_area}] \
  [expr {100.0 * $count * $cluster_area / $cell_area}] $cell_area $domains]
close $report
puts [exec cat $report_dir/spares.txt]

estimate_parasitics -placement
report_design_area
save_stage 7_spares
