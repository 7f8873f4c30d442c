source [file join [file dirname [info script]] load.tcl]

# Hold in shift mode on the routed database. Shift times every crossing between the
# domains on scan_clk alone, so a published pointer copy and the synchronizer that reads
# it form a short same-clock path that the functional repairs never see. Only hold is
# repaired here, by delay cells, with shift's case analysis held.
set ::clock_tree_built 1
set flow_sdc constraints/shift.sdc
load_stage 12_eco_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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
set spef_dir $flow_dir/eco_shift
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

puts "before the shift hold fixes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# timing
set stops {}
if {[catch {repair_timing -hold -hold_margin 0.03 -max_utilization 70} message]} {
  lappend stops "repair_timing -hold stopped: $message"
  puts [lindex $stops end]
}
connect_supplies
report_worst_slack -min -digits 3

# Unchanged cells are locked, so that legalizing moves only the new delay cells.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The copies of every triplicated stage and bit (synth/triples.txt) stay locked where the
# last fixes left them, at least 10 um apart, so that legalizing can't bring them closer.
set groups [triplicated_groups]
set triples [concat {*}[lmap group $groups {lrange $group 1 3}]]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $triples {
  $inst setPlacementStatus LOCKED
}
check_placement -verbose
puts [copies_summary $groups]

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

global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco_shift_congestion.rpt] -allow_congestion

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
  global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco_shift_congestion.rpt] -allow_congestion
}
if {[llength [set unrouted [unrouted_nets]]]} {
  puts "nets still without routes: [lmap net $unrouted {$net getName}], global route of the whole design"
  global_route -congestion_report_file [congestion_report $report_dir/eco_shift_congestion.rpt] -allow_congestion
}
if {[llength [set unrouted [unrouted_nets]]]} {
  error "nets without routes: [lmap net $unrouted {$net getName}]"
}

detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_shift_drc.rpt -verbose 1

# antenna rounds
set round 0
while {[check_antennas -report_file $report_dir/eco_shift_antenna.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin 10
  connect_supplies
  detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_shift_drc.rpt -verbose 1
}
connect_supplies

set markers [llength [regexp -all -inline {violation type:} [read [set file [open $report_dir/eco_shift_drc.rpt]]]]]
close $file
set antennas [check_antennas -report_file $report_dir/eco_shift_antenna.rpt]
set report [open $report_dir/eco_shift.txt w]
puts $report "cells added $changed, nets rerouted $touched"
foreach stop $stops {
  puts $report $stop
}
puts $report "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"
close $report
puts "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"

save_stage 12_eco_shift
