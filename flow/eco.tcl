source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 11_detail_route
set_propagated_clock [all_clocks]

# The tree stage named some buffers after the nets they drive. Netlist and SPEF readers
# take such a cell and net for one object, so those cells get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name ${name}_cell
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $inst rename $new_name
    incr renamed
  }
}
puts "cells renamed apart from their nets: $renamed"

# Two rounds. The second extracts the first round's result again and repairs what its
# new cells and wires brought. The triplicated copies, locked since placement, can be
# resized in either. Below, they stay in place with every other unchanged cell, and are
# locked again at the end of each round.
for {set eco_round 1} {$eco_round <= 2} {incr eco_round} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # extraction
  # Extraction reorders the wires and drops the router's patches, so it runs in a session
  # of its own on a copy. Cut resistances and the rules are sign-off's, and the rules are
  # nominal: sign-off scales every capacitance by 1.12 at the slow corner and 0.88 at the
  # fast one.
  set spef_dir $flow_dir/eco$eco_round
  file mkdir $spef_dir
  write_db $spef_dir/extract.odb
  file delete $spef_dir/nominal.spef
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  exec openroad -no_init -no_splash -exit << "
    set_thread_count $::env(THREADS)
    read_db $spef_dir/extract.odb
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef_dir/nominal.spef
  " > $spef_dir/extract.log 2>@ stderr
  if {![file exists $spef_dir/nominal.spef]} {
    error "extraction wrote no SPEF, see $spef_dir/extract.log"
  }
  file delete $spef_dir/extract.odb

  set file [open $spef_dir/nominal.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $spef_dir/$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
  }
  unset nominal
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef

  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

  puts "before ECO round $eco_round"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators

  # net and cell state before the repairs
  proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
  }

  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # repairs at sign-off's parasitics
  # Changed nets are estimated from the global routes with the layer figures of flow/rc.tcl.
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental

  # Repair on a routed database legalizes every buffer that it inserts, which needs the
  # detailed placer set up first. The routed placement is legal, so this moves nothing.
  detailed_placement

  # Clock trim at extracted parasitics. Routing speeds up the long trunks on the upper
  # layers more than the placement estimate that balanced the tree allows for, so the far
  # regions arrive early. Each fast domain's subtrees and controller registers that
  # arrive more than 0.4 ns ahead of the domain's latest sink are delayed to 0.25 ns ahead
  # of it, which keeps the skew within 0.6 ns with room for the rerouted nets. A tighter
  # trim would delay hundreds of subtrees for no gain. The controllers' clock gates are
  # not sinks of their own domain and are left out.
  source [file join [file dirname [info script]] clock_procs.tcl]
  set units [$block getDbUnitsPerMicron]
  set trim_early 0.4
  set trim_target 0.25
  proc domain_nets {domain} {
    set gate [$::block findInst u_occ_$domain.u_gate.u_cell]
    set mux [$::block findInst u_occ_$domain.u_mux.u_cell]
    return [list [[$mux findITerm X] getNet] [[$gate findITerm CLK] getNet]]
  }

  proc domain_latency {domain} {
    set ::below {}
    set sinks {}
    foreach net [domain_nets $domain] {
      foreach sink [walk $net] {
        if {![string match u_occ_$domain.u_gate.* [[$sink getInst] getName]]} {
          lappend sinks $sink
        }
      }
    }
    set ::latency {}
    foreach sink $sinks time [arrivals [lmap sink $sinks {sta_pin $sink}]] {
      dict set ::latency $sink $time
    }
    set ::highest [tcl::mathfunc::max {*}[dict values $::latency]]
    return [format "%.3f to %.3f ns over %d sinks" [tcl::mathfunc::min {*}[dict values $::latency]] $::highest [llength $sinks]]
  }

  foreach domain {link core} {
    puts "clock trim $domain: before, [domain_latency $domain]"
    for {set pass 0} {$pass < 2} {incr pass} {
      set trimmed 0
      foreach net [domain_nets $domain] {
        trim $net
      }
      puts "  pass $pass: $trimmed subtrees delayed, [domain_latency $domain]"
    }
  }

  # A delay cell is too weak to drive clock pins within the tree's slew limit, so each
  # one that the trim put in front of registers gets a buffer behind it.
  foreach inst [$block getInsts] {
    if {![string match trim_pad* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set terms [lmap term [[[$inst findITerm X] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength [lmap term $terms {expr {[[[$term getInst] getMaster] isSequential] ? $term : [continue]}}]]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap term $terms {sta_pin $term}] -location [location $inst] \
        -buffer_name trim_drive -net_name trim_drive_net
    }
  }

  # clk_link window. Should the domain sit low in its window of 2.1 to 2.7 ns, delay
  # cells between the port buffer and the gate move it up, centred on 2.35 ns. The new
  # cells' wires, once routed, have added about 0.05 ns, which brings it near 2.4 ns.
  domain_latency link
  set earliest [tcl::mathfunc::min {*}[dict values $latency]]
  set shift [expr {2.35 - ($earliest + $highest) / 2}]
  if {$shift > 0.03} {
    set gate [$block findInst u_occ_link.u_gate.u_cell]
    set net [[$gate findITerm CLK] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [sta_pin $term] : [continue]}}]
    set probe [sta_pin [$gate findITerm CLK]]
    with_cells_released {
      set added [pad $loads [list $probe] [expr {[arrivals $probe] + $shift}] [location $gate] link_window]
    }
    puts [format "clk_link window: %.3f ns up, %d delay cells, [domain_latency link]" $shift $added]
  }

  # Case analysis is released, as in the earlier stages, so that shift paths get hold repair.
  unset_case_analysis [get_ports {test_mode scan_en}]

  # Drivers of pins over the slew or capacitance limit at the extracted parasitics are
  # swapped for the next stronger cell of the same function, two steps up where the miss
  # exceeds a quarter of the limit. repair_design, below, cannot see the routed wires.
  tee -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set upsized {}
  foreach {line name limit value} [regexp -all -line -inline {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $checks] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set slash [string last / $name]
      set pin [sta::find_pin "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set inst [get_cells -of_objects $drivers]
    set master [get_property $inst ref_name]
    if {[get_full_name $drivers] in $upsized} {
      continue
    }
    # an SRAM output pin over its limit (run r16: bank 5 B_DOUT[8], 66.5 fF of 64)
    if {[buffer_macro_output $drivers]} {
      lappend upsized [get_full_name $drivers]
      continue
    }
    if {[get_full_name $inst] in $upsized || ![regexp {^(sg13g2_.*)_(\d+)$} $master -> family size]} {
      continue
    }
    set stronger [lmap step {2 4 8 16} {expr {$step > $size && [llength [get_lib_cells -quiet */${family}_$step]] ? $step : [continue]}}]
    if {![llength $stronger]} {
      continue
    }
    set steps [expr {$value - $limit > 0.25 * $limit && [llength $stronger] > 1 ? 1 : 0}]
    with_cells_released {replace_cell $inst ${family}_[lindex $stronger $steps]}
    lappend upsized [get_full_name $inst]
  }
  puts "drivers upsized for slew and capacitance: [llength $upsized]"

  # repair_design estimates the nets that it examines from placement, because under the
  # detailed-routing source it stops on nets whose routes it cannot rebuild (RSZ-0074).
  # Routed nets carry more wire than those estimates, so slew and capacitance are
  # repaired with 20% margin. repair_timing selects the routed parasitics by itself.
  with_cells_released {repair_design -slew_margin 20 -cap_margin 20}

  # A repair that stops keeps what it did so far, and the stop goes into the report.
  set stops {}
  foreach {kind margin} {-setup -setup_margin -hold -hold_margin} {
    if {[catch {repair_timing $kind $margin 0.05 -max_utilization 70} message]} {
      lappend stops "repair_timing $kind stopped: $message"
      puts [lindex $stops end]
    }
  }
  connect_supplies

  # Copies of a triplicated stage and bit (synth/triples.txt) that stand closer than 10 um
  # are pushed apart, copies 1 and 2 to either side of copy 0, as at placement.
  set groups [triplicated_groups]
  set triples [lmap group $groups {lrange $group 1 3}]
  proc distance {a b} {
    return [copy_distance $a $b]
  }

  proc too_close {triples} {
    return [lmap copies $triples {
      lassign $copies a b c
      expr {min([distance $a $b], [distance $b $c], [distance $a $c]) < 10.0 ? $copies : [continue]}
    }]
  }

  # Each round pushes along another direction, further out, since a crowded row can send
  # a copy back beside copy 0.
  proc push_apart {triples spread round} {
    lassign [lindex {{1 0} {0 1} {1 1} {1 -1}} [expr {$round % 4}]] along across
    foreach copies $triples {
      lassign [[lindex $copies 0] getLocation] x y
      set dx [expr {round($along * $spread * $::units)}]
      set dy [expr {round($across * $spread * $::units)}]
      foreach inst [lrange $copies 1 2] sign {-1 1} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $sign * $dx}] [expr {$y + $sign * $dy}]
      }
    }
  }

  set close [too_close $triples]
  puts "triplicated groups under 10 um before legalizing: [llength $close]"
  push_apart $close 13.0 0
  set pushed [concat {*}[lmap copies $close {lrange $copies 1 2}]]

  # Unchanged cells are locked, so that legalizing moves only new and resized ones and
  # the copies that were pushed apart.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $pushed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  # Every group is measured again after each legalizing, since a resized copy that was
  # not pushed can also be moved next to a sibling (ECO round 1 of run r16: one tmr_reg
  # group at 8.18 um, which only the pushed groups' check had missed).
  for {set round 1} {$round < 12 && [llength [set close [too_close $triples]]]} {incr round} {
    foreach inst $pushed {
      $inst setPlacementStatus LOCKED
    }
    push_apart $close [expr {13.0 + 4.0 * $round}] $round
    lappend pushed {*}[concat {*}[lmap copies $close {lrange $copies 1 2}]]
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach copies $triples {
    foreach inst $copies {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "triplicated groups under 10 um after legalizing: [llength [too_close $triples]]"
  puts [copies_summary $groups]
  check_placement -verbose

  # Every net whose pins changed or moved loses its wires, and is routed again.
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "cells added or resized $changed, nets rerouted $touched"

  global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco${eco_round}_congestion.rpt] -allow_congestion

  # A net made and remade by the trim's trial cells can escape the incremental router and
  # stay without guides. Such a net is made afresh under the same name, which the
  # incremental router does see; failing that, the whole design is routed globally again,
  # which leaves the detailed wires as they are.
  proc unrouted_nets {} {
    set nets {}
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
        lappend nets $net
      }
    }
    return $nets
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    puts "nets without routes after the incremental router: [lmap net $unrouted {$net getName}]"
    global_route -start_incremental
    foreach net $unrouted {
      set name [$net getName]
      set terms [$net getITerms]
      foreach term $terms {
        $term disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      foreach term $terms {
        $term connect $net
      }
    }
    global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco${eco_round}_congestion.rpt] -allow_congestion
  }
  if {[llength [set unrouted [unrouted_nets]]]} {
    puts "nets still without routes: [lmap net $unrouted {$net getName}], global route of the whole design"
    global_route -congestion_report_file [congestion_report $report_dir/eco${eco_round}_congestion.rpt] -allow_congestion
  }
  if {[llength [set unrouted [unrouted_nets]]]} {
    error "nets without routes: [lmap net $unrouted {$net getName}]"
  }

  puts "after the repairs, global-route parasitics on the changed nets"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  detailed_route -droute_end_iter 64 -output_drc $report_dir/eco${eco_round}_drc.rpt -verbose 1

  # antenna rounds
  set round 0
  while {[check_antennas -report_file $report_dir/eco${eco_round}_antenna.rpt] && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -ratio_margin 10
    connect_supplies
    detailed_route -droute_end_iter 64 -output_drc $report_dir/eco${eco_round}_drc.rpt -verbose 1
  }
  connect_supplies

  set markers [llength [regexp -all -inline {violation type:} [read [set file [open $report_dir/eco${eco_round}_drc.rpt]]]]]
  close $file
  set antennas [check_antennas -report_file $report_dir/eco${eco_round}_antenna.rpt]
  set report [open $report_dir/eco$eco_round.txt w]
  puts $report "cells added or resized $changed, nets rerouted $touched"
  foreach stop $stops {
    puts $report $stop
  }
  puts $report "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"
  close $report
  puts "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"
}

save_stage 11_eco
