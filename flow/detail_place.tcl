source [file join [file dirname [info script]] load.tcl]
load_stage 7_spares

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Shared tie cells. The floorplan gives every constant load a tie of its own, mostly the
# reset pins of flip-flops without a reset. Loads are taken in bands of eight rows and
# along each band, and up to eight of them within 40 um share the first one's tie. SRAM
# pins share in fours, since a tie drives eight of their large inputs past the slew limit.
set band [expr {8 * 3.78 * $units}]
set reach [expr {40.0 * $units}]
set ties_before 0
set ties_after 0
set widest 0
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
dict for {master pin} $tie_pins {
  set pools {8 {} 4 {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $pin] getNet]
    if {[llength [$net getBTerms]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} {
        continue
      }
      if {[[[$term getInst] getMaster] isBlock]} {
        lassign [$term getAvgXY] - x y
        dict lappend pools 4 [list [expr {int($y / $band)}] $x $y $term $inst]
      } else {
        lassign [[$term getInst] getLocation] x y
        dict lappend pools 8 [list [expr {int($y / $band)}] $x $y $term $inst]
      }
    }
  }
  set groups {}
  dict for {size loads} $pools {
    set group {}
    foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
      lassign $load load_band x
      lassign [lindex $group 0] first_band first_x
      if {[llength $group] == $size || ([llength $group] && ($load_band != $first_band || $x - $first_x > $reach))} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
  }
  foreach group $groups {
    set tie [lindex $group 0 4]
    set net [[lindex $group 0 3] getNet]
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load - x y term
      lappend xs $x
      lappend ys $y
      if {[$term getNet] ne $net} {
        $term disconnect
        $term connect $net
      }
    }
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    $tie setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_pins $master] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    incr ties_after
  }
}
set report [open $report_dir/ties.txt w]
puts $report [format "tie cells %d before sharing, %d after, at most 8 loads each and 4 on SRAM pins, widest group %.1f um" \
  $ties_before $ties_after [expr {$widest / double($units)}]]
close $report

# Slew, capacitance and the kit's fanout limit of 8. Case analysis hides the static test
# inputs from repair, and a net with a dont_touch load can't be buffered, so both are
# released for the repair. The next stage reads the constraints afresh.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
with_cells_released repair_design
connect_supplies

# setup at the slow corner, clocks still ideal
repair_timing -setup -max_utilization 70
connect_supplies
report_worst_slack -max -digits 3
report_tns -digits 3

# Copies of one triplicated stage and bit stand at least 10 um apart, so that one strike
# can't upset two of them: the copy_a, copy_b and copy_c registers of tmr_reg, the reset
# synchronizers, the FIFO halt flags and the published FIFO pointers with their
# synchronizer stages, as synthesis listed them. Global placement pulls the copies
# together, since they share their inputs and loads, so copies 1 and 2 are pushed to
# either side of copy 0 before legalizing. The first round moves every group, so that the
# stages of one synchronizer copy move by the same step and stay together; a group that
# legalizing brings back together moves again on its own.
set groups [triplicated_groups]
set triples [lmap group $groups {lrange $group 1 3}]
proc distance {a b} {
  return [copy_distance $a $b]
}

proc gap {copies} {
  lassign $copies a b c
  return [expr {min([distance $a $b], [distance $b $c], [distance $a $c])}]
}

proc too_close {triples} {
  return [lmap copies $triples {expr {[gap $copies] < 10.0 ? $copies : [continue]}}]
}

# Legalizing moves a few copies back together. Those are pushed further, along another
# direction each round, and legalized again. Copies already far enough apart are locked
# first, so that a later round cannot bring them back together.
set pending $triples
for {set round 0} {$round < 12 && [llength $pending]} {incr round} {
  lassign [lindex {{1 0} {0 1} {1 1} {1 -1}} [expr {$round % 4}]] along across
  set spread [expr {13.0 + 4.0 * $round}]
  set dx [expr {round($along * $spread * $units)}]
  set dy [expr {round($across * $spread * $units)}]
  foreach copies $pending {
    lassign [[lindex $copies 0] getLocation] x y
    [lindex $copies 1] setLocation [expr {$x - $dx}] [expr {$y - $dy}]
    [lindex $copies 2] setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
  detailed_placement
  set pending [too_close $pending]
  foreach copies $triples {
    if {$copies ni $pending} {
      foreach inst $copies {
        $inst setPlacementStatus LOCKED
      }
    }
  }
}
optimize_mirroring
check_placement -verbose

set nearest [tcl::mathfunc::min {*}[lmap copies $triples {gap $copies}]]
set report [open $report_dir/copies.txt w]
puts $report [format "triplicated groups %d, closest copies %.2f um, groups under 10 um %d" \
  [llength $triples] $nearest [llength [too_close $triples]]]
puts $report [copies_summary $groups]
close $report

# Later legalization would move the copies back together, so they stay where they are.
foreach copies $triples {
  foreach inst $copies {
    $inst setPlacementStatus LOCKED
  }
}

estimate_parasitics -placement
report_design_area
save_stage 8_detail_place
