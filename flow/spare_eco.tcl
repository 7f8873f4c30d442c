source [file join [file dirname [info script]] load.tcl]

# Metal-only ECO with the spare cells on the final database. The patch (PATCH, a Tcl file
# of splice commands) is wired through free spares; no cell is added, removed, moved or
# resized, and the stage stops if one is. The touched nets, and the tie nets whose spare
# inputs were taken, are routed again incrementally. Antenna misses are reported, not
# repaired, since a diode would be a new cell. Writes $ECO_DIR/final/tumen_dc.odb and .def
# and $ECO_DIR/eco.txt.
#
#   splice DRIVER_PIN ROLES
#     DRIVER_PIN: instance/pin of the output that drives the net to be patched;
#     ROLES: spare roles in order from the driver, each with every signal input on the
#     net before it (inv, which takes inv_a or inv_b, and buf: A; nand and nor: A and B;
#     andor: A1, A2 and B1).
#     The driver moves to a net of its own and the last spare drives the old net, which
#     keeps its name and its loads. A port's net is refused: sign-off wants a buffer
#     between a port and logic.
#   splice_load LOAD_PIN ROLES
#     the spares go between the net on input pin LOAD_PIN and that pin alone.
#   splice_port PORT ROLES
#     splice_load on the input of the buffer that drives output port PORT.

set eco_dir $::env(ECO_DIR)
set patch $::env(PATCH)
set final_in $flow_dir/final/$top.odb

read_db $final_in
read_sdc $flow_sdc
source $::platform/setRC.tcl
source $::flow_scripts/rc.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# every cell's master, place and orientation, to compare afterwards
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# signal pins of a spare role, output first
set role_pins {
  inv {Y A} inv_a {Y A} inv_b {Y A} buf {X A} nand {Y {A B}} nor {Y {A B}} andor {X {A1 A2 B1}}
}

# the nearest free spare of a role to a point: a spare is free while its output has no net
proc nearest_spare {role x y} {
  set output [lindex [dict get $::role_pins $role] 0]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_*_${role}* [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm $output] getNet] ne "NULL" || [info exists ::used([$inst getName])]} {
      continue
    }
    lassign [centre [$inst getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $role"
  }
  set ::used([$best getName]) 1
  return [list $best [expr {$best_distance / double($::units)}]]
}

set touched {}
set report_lines {}
set eco_net_count 0

proc new_net {} {
  set net [odb::dbNet_create $::block eco_spare_net_$::eco_net_count]
  incr ::eco_net_count
  lappend ::touched $net
  return $net
}

proc find_pin {name} {
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$term eq "NULL"} {
    error "no pin $name"
  }
  return $term
}

# centroid of the cells of some pins, in database units
proc centroid {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [centre [[$term getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Puts the nearest free spares of ROLES in series from net FIRST; the last drives net LAST.
# Returns the names of the spares taken with their distances.
proc chain_spares {first roles x y last} {
  set chain {}
  set previous $first
  set position 0
  foreach role $roles {
    incr position
    lassign [nearest_spare $role $x $y] spare distance
    lassign [dict get $::role_pins $role] output inputs
    $spare setDoNotTouch 0
    foreach pin $inputs {
      set term [$spare findITerm $pin]
      set tie [$term getNet]
      if {$tie ne "NULL"} {
        lappend ::touched $tie
      }
      $term disconnect
      $term connect $previous
    }
    if {$position == [llength $roles]} {
      set next $last
    } else {
      set next [new_net]
    }
    [$spare findITerm $output] connect $next
    $spare setDoNotTouch 1
    lappend chain "[$spare getName] ([format %.1f $distance] um from the patch's centroid)"
    set previous $next
  }
  return $chain
}

# the driver moves to a net of its own, and the last spare drives the old net
proc splice {driver_pin roles} {
  set driver [find_pin $driver_pin]
  if {![$driver isOutputSignal]} {
    error "$driver_pin is not an output pin"
  }
  set net [$driver getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    error "$driver_pin drives no net, or a port's net: splice before the port's buffer"
  }
  lassign [centroid [$net getITerms]] x y
  lappend ::touched $net
  $driver disconnect
  set first [new_net]
  $driver connect $first
  set chain [chain_spares $first $roles $x $y $net]
  lappend ::report_lines "splice $driver_pin -> [join $chain { -> }] -> [$net getName]"
  puts [lindex $::report_lines end]
}

# the spares go between a net and one of its loads, which moves to the last spare's net
proc splice_load {load_pin roles} {
  set load [find_pin $load_pin]
  if {![$load isInputSignal]} {
    error "$load_pin is not an input pin"
  }
  set net [$load getNet]
  if {$net eq "NULL"} {
    error "$load_pin is on no net"
  }
  set drivers [lmap pin [$net getITerms] {
    if {[$pin isOutputSignal]} {set pin} else continue
  }]
  lassign [centroid [concat $drivers [list $load]]] x y
  lappend ::touched $net
  $load disconnect
  set last [new_net]
  $load connect $last
  set chain [chain_spares $net $roles $x $y $last]
  lappend ::report_lines "splice [$net getName] -> [join $chain { -> }] -> $load_pin"
  puts [lindex $::report_lines end]
}

# before the buffer that drives an output port, which stays the port's driver
proc splice_port {port roles} {
  set term [$::block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no port $port with a net"
  }
  set drivers [lmap pin [[$term getNet] getITerms] {
    if {[$pin isOutputSignal]} {set pin} else continue
  }]
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "port $port: not driven by one buffer"
  }
  splice_load "[$buffer getName]/A" $roles
}

global_route -start_incremental
source $patch

set after [cell_state]
if {[dict size $after] != [dict size $before]} {
  error "metal-only: [dict size $before] cells before the patch, [dict size $after] after"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "metal-only: cell $name changed"
  }
}
puts "metal-only: [dict size $after] cells, none added, removed, moved or resized"

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [congestion_report $eco_dir/congestion.rpt] -allow_congestion
detailed_route -droute_end_iter 64 -output_drc $eco_dir/drc.rpt -verbose 1
connect_supplies

set file [open $eco_dir/drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $file]]]
close $file
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]

if {[cell_state] ne $after} {
  error "metal-only: routing changed the cells"
}

file mkdir $eco_dir/final
write_db $eco_dir/final/$top.odb
write_def $eco_dir/final/$top.def

set report [open $eco_dir/eco.txt w]
foreach line $report_lines {
  puts $report $line
}
puts $report "cells [dict size $after], none added, removed, moved or resized"
puts $report "nets rerouted [llength [lsort -unique $touched]], router markers $markers, nets over the antenna ratio $antennas"
close $report
puts "nets rerouted [llength [lsort -unique $touched]], router markers $markers, nets over the antenna ratio $antennas"
if {$markers || $antennas} {
  error "the patch's routing left $markers router markers and $antennas nets over the antenna ratio"
}
