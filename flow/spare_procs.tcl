# Procedures of the metal-only ECO (flow/spare_eco.tcl, flow/spare_timing.tcl): a patch is
# a Tcl file of the commands below, run on a loaded block. Each wires free spares into the
# netlist and records the nets it touches in ::touched and a line in ::report_lines.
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
#   term DRIVER_PIN FIRST SECOND
#     an AND-OR spare (X = A1 A2 + B1) on the net that DRIVER_PIN drives: B1 takes the
#     driver's output, A1 and A2 the nets of FIRST and SECOND (an instance/pin or a net
#     name), and X drives the old net and its loads.
#   term_load LOAD_PIN FIRST SECOND
#     the same between the net on input pin LOAD_PIN and that pin alone.
#   select DRIVER_PIN FIRST SECOND
#     term, for a net that is 0 whenever FIRST is 1: the nearer of a spare AND-OR gate and
#     a spare multiplexer (X = FIRST ? SECOND : old).
#   copy SOURCE ?{X Y}? ?ROLE?
#     a spare buffer (ROLE buf) or a spare multiplexer wired as a buffer (ROLE mux) on the
#     net of SOURCE (an instance/pin or a net name), beside its driver or nearest to the
#     point X Y (um); returns the name of its new output net, for use as FIRST or SECOND of a
#     term, so that long new branches load the copy and not a critical net, or end on a
#     larger gate.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set touched {}
set report_lines {}
set eco_net_count 0

# every cell's master, place and orientation, to compare afterwards
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# signal pins of a spare role, output first
set role_pins {
  inv {Y A} inv_a {Y A} inv_b {Y A} buf {X A} nand {Y {A B}} nor {Y {A B}} andor {X {A1 A2 B1}} mux {X {A0 A1 S}}
}

# the nearest free spare of a role to a point: a spare is free while its output has no net
proc nearest_spare {roles x y} {
  set best ""
  set best_distance 0
  set best_role ""
  foreach inst [$::block getInsts] {
    foreach role $roles {
      if {![string match spare_*_${role}* [$inst getName]]} {
        continue
      }
      set output [lindex [dict get $::role_pins $role] 0]
      if {[[$inst findITerm $output] getNet] ne "NULL" || [info exists ::used([$inst getName])]} {
        continue
      }
      lassign [centre [$inst getBBox]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_role $role
      }
    }
  }
  if {$best eq ""} {
    error "no free spare of $roles"
  }
  set ::used([$best getName]) 1
  return [list $best [expr {$best_distance / double($::units)}] $best_role]
}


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

# the net of an instance/pin, or a net by name
proc source_net {name} {
  if {[string first / $name] > 0} {
    set net [[find_pin $name] getNet]
  } else {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net for $name"
  }
  return $net
}

proc net_drivers {net} {
  return [lmap pin [$net getITerms] {
    if {[$pin isOutputSignal]} {set pin} else continue
  }]
}

# Manhattan distance in um from a spare to the cell of a pin
proc pin_distance {spare term} {
  lassign [centre [$spare getBBox]] sx sy
  lassign [centre [[$term getInst] getBBox]] x y
  return [expr {(abs($sx - $x) + abs($sy - $y)) / double($::units)}]
}

# wires the nearest free AND-OR spare: B1 on net OLD, A1 and A2 on FIRST and SECOND, X on OUT
proc place_term {old first second out anchors label roles} {
  lassign [centroid $anchors] x y
  lassign [nearest_spare $roles $x $y] spare distance role
  set pins [dict get {andor {B1 A1 A2} mux {A0 S A1}} $role]
  $spare setDoNotTouch 0
  foreach pin $pins net [list $old $first $second] {
    set term [$spare findITerm $pin]
    set tie [$term getNet]
    if {$tie ne "NULL"} {
      lappend ::touched $tie
    }
    $term disconnect
    $term connect $net
  }
  [$spare findITerm X] connect $out
  $spare setDoNotTouch 1
  set reach {}
  foreach pin [concat $pins X] net [list $old $first $second $out] {
    set far 0.0
    foreach term [$net getITerms] {
      if {[$term getInst] ne $spare} {
        set far [expr {max($far, [pin_distance $spare $term])}]
      }
    }
    lappend reach "$pin [format %.1f $far]"
  }
  lappend ::report_lines "$label: [$spare getName] ([format %.1f $distance] um from the centroid; farthest pin of each net, um: [join $reach {, }])"
  puts [lindex $::report_lines end]
}

# The spare goes nearest to the patched net's own pins, since the term lies on that net's
# path; the inputs A1 and A2 reach it from wherever their nets run.
proc term {driver_pin first second {roles andor}} {
  set driver [find_pin $driver_pin]
  if {![$driver isOutputSignal]} {
    error "$driver_pin is not an output pin"
  }
  set net [$driver getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    error "$driver_pin drives no net, or a port's net"
  }
  set first_net [source_net $first]
  set second_net [source_net $second]
  set anchors [$net getITerms]
  lappend ::touched $net $first_net $second_net
  $driver disconnect
  set own [new_net]
  $driver connect $own
  place_term $own $first_net $second_net $net $anchors "term [$net getName] = $driver_pin + [$first_net getName] [$second_net getName]" $roles
}

proc term_load {load_pin first second {roles andor}} {
  set load [find_pin $load_pin]
  if {![$load isInputSignal]} {
    error "$load_pin is not an input pin"
  }
  set net [$load getNet]
  if {$net eq "NULL"} {
    error "$load_pin is on no net"
  }
  set first_net [source_net $first]
  set second_net [source_net $second]
  set anchors [concat [list $load] [net_drivers $net]]
  lappend ::touched $net $first_net $second_net
  $load disconnect
  set last [new_net]
  $load connect $last
  place_term $net $first_net $second_net $last $anchors "term $load_pin = [$net getName] + [$first_net getName] [$second_net getName]" $roles
}

proc copy {source {at {}} {role buf}} {
  set net [source_net $source]
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    error "$source: net [$net getName] has [llength $drivers] drivers"
  }
  if {[llength $at]} {
    lassign $at x y
    set x [expr {int($x * $::units)}]
    set y [expr {int($y * $::units)}]
  } else {
    lassign [centroid $drivers] x y
  }
  lassign [nearest_spare $role $x $y] spare distance
  lappend ::touched $net
  $spare setDoNotTouch 0
  # a multiplexer with S and A1 on the input and A0 held low passes its input, on three
  # times the gate area of a buffer's input
  foreach pin [dict get {buf {A} mux {S A1}} $role] {
    set input [$spare findITerm $pin]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      lappend ::touched $tie
    }
    $input disconnect
    $input connect $net
  }
  set out [new_net]
  [$spare findITerm X] connect $out
  $spare setDoNotTouch 1
  set reach [expr {max(0.0, [lindex [lsort -real [lmap term $drivers {pin_distance $spare $term}]] end])}]
  lappend ::report_lines "copy [$net getName] -> [$spare getName] ([format %.1f $reach] um from the driver) -> [$out getName]"
  puts [lindex $::report_lines end]
  return [$out getName]
}

# Where the old net is 0 whenever FIRST is 1, old + FIRST SECOND equals FIRST ? SECOND : old,
# so a spare multiplexer (S on FIRST, A1 on SECOND, A0 on the old net) serves as well as an
# AND-OR gate, and the nearer of the two is taken.
proc select {driver_pin first second} {
  term $driver_pin $first $second {andor mux}
}

# term with SECOND taken through the multiplexer of the same cluster, wired as a buffer (S
# and A1 on SECOND's net, A0 held low), so that a long branch of SECOND ends on that gate
# and the term's own input sits beside it
proc term_copied {driver_pin first second} {
  set driver [find_pin $driver_pin]
  set net [$driver getNet]
  lassign [centroid [$net getITerms]] x y
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_andor$} [$inst getName] -> cluster]} {
      continue
    }
    set mux [$::block findInst spare_${cluster}_mux]
    if {[info exists ::used([$inst getName])] || [info exists ::used(spare_${cluster}_mux)] ||
        [[$inst findITerm X] getNet] ne "NULL" || [[$mux findITerm X] getNet] ne "NULL"} {
      continue
    }
    lassign [centre [$inst getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no cluster with a free AND-OR gate and multiplexer"
  }
  lassign [centre [[$::block findInst spare_${best}_mux] getBBox]] mx my
  set copied [copy $second [list [expr {$mx / double($::units)}] [expr {$my / double($::units)}]] mux]
  term $driver_pin $first $copied
}
