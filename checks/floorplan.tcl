# usage: openroad -no_init -exit checks/floorplan.tcl with DATABASE set to a placed .odb
set database $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::units}]
}

# outline and aspect
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
check aspect [expr {$aspect <= 1.3}] [format "core %.1f x %.1f um, %.3f:1 (at most 1.3)" $core_width $core_height $aspect]

# utilization: standard cells and macros over the core, fill and taps aside
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_min [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 51.5}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 52.0}]
check utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.2f%% (cells %.3f mm2, macros %.3f mm2, bounds %.1f%% to %.1f%%)" $utilization \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $utilization_min $utilization_max]

# macros: eight banks and the threshold SRAM, orientation by row
set expected_orient {0 R0 1 R0 2 MX 3 MX 4 R0 5 R0 6 MX 7 MX}
set banks 0
set thresholds 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [regexp {bank\\?\[(\d)\\?\]} $name -> index]} {
    incr banks
    set want [dict get $expected_orient $index]
    check "orientation bank $index" [expr {[$inst getOrient] eq $want}] "[$inst getOrient] (wanted $want)"
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    incr thresholds
    check "orientation thresholds" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient] (wanted R0, pins facing the lanes)"
  }
  check "placed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
check "macro count" [expr {$banks == 8 && $thresholds == 1}] "$banks banks, $thresholds threshold SRAMs"

# keep-outs: no standard cell within 20 um of a macro
set halo [expr {20.0 * $units}]
set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
      set example "[$cell getName] near [$inst getName]"
    }
  }
}
check "macro keep-out" [expr {$intruders == 0}] "$intruders cells within 20 um of a macro $example"

# spine: 130 um between the two bank columns
set edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
}
set edges [lsort -real -unique $edges]
if {[llength $edges] == 4} {
  set spine [expr {[lindex $edges 2] - [lindex $edges 1]}]
  check spine [expr {abs($spine - 130.0) < 1.0}] [format "%.1f um between the bank columns (wanted 130)" $spine]
} else {
  check spine 0 "bank columns not aligned: edges $edges"
}

# pin sides
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set rules {
  {link_data* west any}
  {up_data* east any}
  {clk_* north any}
  {scan_clk north any}
  {rst_* north any}
  {fc_* south west}
  {cfg_* south west}
  {scan_in* south east}
  {scan_out* south east}
  {scan_en south east}
  {test_* south east}
}
set misplaced 0
set example ""
set layers_bad 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  set pins [$term getBPins]
  if {$rule eq "" || ![llength $pins]} {
    incr misplaced
    set example "$name has no rule or no pin"
    continue
  }
  lassign $rule pattern side half
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        incr layers_bad
      }
      set on_side [switch $side {
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        north {expr {[$box yMax] == [$die yMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
      }]
      set in_half [switch $half {
        any {expr 1}
        west {expr {[$box xMax] <= $middle}}
        east {expr {[$box xMin] >= $middle}}
      }]
      if {!($on_side && $in_half)} {
        incr misplaced
        set example "$name on the wrong side"
      }
    }
  }
}
check "pin sides" [expr {$misplaced == 0}] "$misplaced misplaced $example"
check "pin layers" [expr {$layers_bad == 0}] "$layers_bad pin shapes outside Metal2 to Metal5"

# signal routing layers, as the flow sets them
set settings 0
set wrong_layers {}
foreach script [glob -nocomplain flow/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {match low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)-(\S+)} $text] {
    incr settings
    if {$low ne "Metal2" || $high ne "Metal5"} {
      lappend wrong_layers "$script: $low-$high"
    }
  }
}
check "routing layers" [expr {$settings > 0 && ![llength $wrong_layers]}] "$settings settings of the signal layers in flow/, wrong: [join $wrong_layers {, }]"

# Triplicated copies at least 10 um apart, centre to centre, found here by name: the
# copy_a, copy_b and copy_c registers of tmr_reg, and the generate loops over three copies,
# which are the reset synchronizers (reset_copy, foreign_reset), the FIFO halt flags
# (wr_halt, rd_halt) and the published FIFO pointers (wr_publish, rd_publish) with their
# synchronizer stages. The first published pointer copy is staged in the FIFO's own
# wr_staged or rd_staged register. A group is one stage and bit; it must hold three copies.
set loop_kinds {reset_copy {reset synchronizers} foreign_reset {reset synchronizers} wr_halt {halt flags}
  rd_halt {halt flags} wr_publish {published pointers} rd_publish {published pointers}}
set copies {}
foreach inst $cells {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name "" stem
  if {[regexp {^(.*)\.copy_([abc])(\[\d+\])?$} $stem -> owner copy bit]} {
    dict set copies "registers $owner$bit" $copy $inst
  } elseif {[regexp {^(.*?)(reset_copy|foreign_reset|wr_halt|rd_halt|wr_publish|rd_publish)\[([012])\](.*)$} $stem -> owner loop copy rest]} {
    dict set copies "[dict get $loop_kinds $loop] $owner$loop\[*\]$rest" $copy $inst
  } elseif {[regexp {^(.*)\.(wr|rd)_staged(.*)$} $stem -> owner side rest]} {
    dict set copies "published pointers $owner.${side}_publish\[*\].staged$rest" 0 $inst
  }
}
foreach kind {registers {reset synchronizers} {halt flags} {published pointers}} {
  set groups 0
  set close 0
  set incomplete 0
  set nearest 1e9
  set example ""
  dict for {key members} $copies {
    if {![string match "$kind *" $key]} {
      continue
    }
    if {[dict size $members] != 3} {
      incr incomplete
      set example "[string range $key [string length $kind] end] incomplete"
      continue
    }
    incr groups
    set places [lmap inst [dict values $members] {
      set box [$inst getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }]
    foreach {i j} {0 1 0 2 1 2} {
      lassign [lindex $places $i] xi yi
      lassign [lindex $places $j] xj yj
      set distance [expr {hypot($xi - $xj, $yi - $yj)}]
      set nearest [expr {min($nearest, $distance)}]
      if {$distance < 10.0} {
        incr close
        set example [format "%s at %.1f um" [string range $key [string length $kind] end] $distance]
      }
    }
  }
  check "triplicated $kind" [expr {$groups > 0 && $close == 0 && $incomplete == 0}] \
    [format "%d groups, %d pairs closer than 10 um, %d incomplete, nearest %.1f um%s" $groups $close $incomplete $nearest \
      [expr {$example eq "" ? "" : ", e.g. [string trim $example]"}]]
}

# reset of each copy from its own synchronizer, traced back through the bypass and buffers
proc reset_sources {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[regexp {reset_copy\\?\[(\d)\\?\]\.u_reset_} [$inst getName] -> index]} {
        lappend found $index
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[reset_sources [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}
set checked 0
set wrong 0
set example ""
set cache {}
foreach inst $cells {
  if {![regexp {\.copy_([abc])(\\?\[\d+\\?\])?\$} [$inst getName] -> copy]} {
    continue
  }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {![dict exists $cache [$net getName]]} {
    dict set cache [$net getName] [reset_sources $net 0]
  }
  set sources [dict get $cache [$net getName]]
  incr checked
  if {$sources ne [dict get {a 0 b 1 c 2} $copy]} {
    incr wrong
    set example "[$inst getName] from synchronizers {$sources}"
  }
}
check "copy resets" [expr {$checked > 0 && $wrong == 0}] "$checked triplicated flip-flops traced, $wrong not reset by their own synchronizer $example"

# Spare clusters, found by name (spare_<cluster>_<role>): each complete, placed, its gates
# and ties dont_touch, its flip-flops free for the tree builder and clocked, and every
# other input held low by a tie cell of its own cluster. A spare whose output drives a net
# has been taken by a metal-only change (flow/spare_eco.tcl); its inputs are then the
# patch's, and it is counted as in use.
set spare_roles {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  andor sg13g2_a21o_1 mux sg13g2_mux2_1 buf sg13g2_buf_2 flop_a sg13g2_sdfrbpq_1 flop_b sg13g2_sdfrbpq_1
  tie_a sg13g2_tielo tie_b sg13g2_tielo tie_c sg13g2_tielo}
set clusters {}
foreach inst $cells {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}
set faulty 0
set example ""
set spare_area 0.0
set spare_flops 0
set spare_used 0
dict for {index members} $clusters {
  set faults {}
  dict for {role master} $spare_roles {
    if {![dict exists $members $role]} {
      lappend faults "no $role"
      continue
    }
    set inst [dict get $members $role]
    set cell [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    if {[$cell getName] ne $master} {
      lappend faults "$role is [$cell getName]"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      lappend faults "$role [$inst getPlacementStatus]"
    }
    if {[string match tie_* $role]} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$role not dont_touch"
      }
      continue
    }
    if {[$cell isSequential]} {
      incr spare_flops
      if {[$inst isDoNotTouch]} {
        lappend faults "$role dont_touch"
      }
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend faults "$role unclocked"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend faults "$role not dont_touch"
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      incr spare_used
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set tied 0
      if {[set net [$iterm getNet]] ne "NULL"} {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal] && [string match spare_${index}_tie_* [[$term getInst] getName]] &&
              [[[$term getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "$role/[[$iterm getMTerm] getName] not tied low"
      }
    }
  }
  if {[llength $faults]} {
    incr faulty
    set example "spare_$index: [join $faults {, }]"
  }
}
check "spare clusters" [expr {[dict size $clusters] > 0 && $faulty == 0}] \
  [format "%d clusters, %d faulty, %d spares in use, %.0f um2, %.2f%% of the other standard cells %s" [dict size $clusters] $faulty \
    $spare_used $spare_area [expr {100.0 * $spare_area / max(1.0, $cell_area - $spare_area)}] $example]

# scan: every flip-flop outside the clock controllers is a scan flip-flop
set flops 0
set plain 0
set example ""
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  if {[regexp {^u_occ_(link|core)\.} [$inst getName]]} {
    continue
  }
  incr flops
  if {[$inst findITerm SCE] eq "NULL"} {
    incr plain
    set example [$inst getName]
  }
}
check "scan flip-flops" [expr {$flops > 0 && $plain == 0}] "$flops flip-flops, $plain without scan $example"

# chains: twelve, each from scan_in[k] to scan_out[k], once stitched
set stitched 0
for {set chain 0} {$chain < 12} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term ne "NULL" && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 0} {
    incr stitched
  }
}
check "chains stitched" [expr {$stitched == 12}] "$stitched of 12 scan inputs drive a chain"

# the clock a flip-flop belongs to: the first cell above it that is not a tree buffer
proc clock_root {net} {
  for {set hop 0} {$hop < 80 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return "unresolved"
}

# walk each chain from scan_in through SCD and Q to scan_out
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

# the port at the end of a net, through buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm X] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}
set lengths {}
set walked 0
for {set chain 0} {$chain < 12 && $stitched == 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {[set inst [next_flop $net]] ne "NULL" && $length <= $flops} {
    incr length
    incr walked
    set last [$inst getName]
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm Q] getNet]
  }
  set ends_at_port [reaches_port $net "scan_out\[$chain\]"]
  check "chain $chain" [expr {$ends_at_port && [dict size $clocks] == 1 && ![string match *stage_a* $last]}] \
    "$length flops, clock nets [dict keys $clocks], last $last, reaches scan_out: $ends_at_port"
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
}
if {$stitched == 12} {
  check "chain coverage" [expr {$walked == $flops - $spare_flops}] \
    "$walked of [expr {$flops - $spare_flops}] scan flip-flops on a chain, $spare_flops spare flip-flops off the chains"
  dict for {clock values} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    check "chain balance $clock" [expr {$spread <= 1 + [tcl::mathfunc::max {*}$values] / 100}] "lengths $values"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
