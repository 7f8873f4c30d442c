source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# Last fixes on the routed database after the two ECO rounds. The repairs here add no
# net that routing could make longer than estimated: drivers over the slew or
# capacitance limit are upsized or get one strong buffer, setup is repaired by sizing
# and pin swaps alone, and hold by delay cells.
set ::clock_tree_built 1
load_stage 11_eco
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
set spef_dir $flow_dir/eco_final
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

puts "before the last fixes"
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

unset_case_analysis [get_ports {test_mode scan_en}]

# electrical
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
    set loads [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [location [sta::sta_to_db_inst $inst]] \
      -buffer_name electrical_buffer -net_name electrical_buffer_net
    lappend upsized [get_full_name $inst]
    continue
  }
  set steps [expr {$value - $limit > 0.25 * $limit && [llength $stronger] > 1 ? 1 : 0}]
  with_cells_released {replace_cell $inst ${family}_[lindex $stronger $steps]}
  lappend upsized [get_full_name $inst]
}
puts "drivers upsized or buffered for slew and capacitance: [llength $upsized]"

# timing
set stops {}
foreach repair {{-setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning} {-hold -hold_margin 0.03}} {
  if {[catch {repair_timing {*}$repair -max_utilization 70} message]} {
    lappend stops "repair_timing [lindex $repair 0] stopped: $message"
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

global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco_final_congestion.rpt] -allow_congestion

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
  global_route -end_incremental -congestion_report_file [congestion_report $report_dir/eco_final_congestion.rpt] -allow_congestion
}
if {[llength [set unrouted [unrouted_nets]]]} {
  puts "nets still without routes: [lmap net $unrouted {$net getName}], global route of the whole design"
  global_route -congestion_report_file [congestion_report $report_dir/eco_final_congestion.rpt] -allow_congestion
}
if {[llength [set unrouted [unrouted_nets]]]} {
  error "nets without routes: [lmap net $unrouted {$net getName}]"
}

detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_final_drc.rpt -verbose 1

# antenna rounds
set round 0
while {[check_antennas -report_file $report_dir/eco_final_antenna.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin 10
  connect_supplies
  detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_final_drc.rpt -verbose 1
}
connect_supplies

set markers [llength [regexp -all -inline {violation type:} [read [set file [open $report_dir/eco_final_drc.rpt]]]]]
close $file
set antennas [check_antennas -report_file $report_dir/eco_final_antenna.rpt]
set report [open $report_dir/eco_final.txt w]
puts $report "drivers upsized or buffered [llength $upsized], cells added or resized $changed, nets rerouted $touched"
foreach stop $stops {
  puts $report $stop
}
puts $report "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"
close $report
puts "router markers $markers, nets over the antenna ratio $antennas, repair rounds $round"

save_stage 12_eco_final
