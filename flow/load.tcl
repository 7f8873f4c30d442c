set top tumen_dc
set flow_scripts [file dirname [file normalize [info script]]]
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# setup at slow, hold at slow and fast
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${master}_fast_1p32V_m55C.lib
}

# The installed global router keeps the congestion report's file name as a pointer into
# the Tcl value that it was given, and writes through it again whenever a later global or
# incremental route in the same session meets congestion. A name built on the fly is freed
# once the command returns: such later reports went to a garbage name in the working
# folder (runs r10, r12), and one stopped the ECO with ODB-0269 where the garbage held a
# slash. Each name is therefore held for the whole session and passed from there.
proc congestion_report {path} {
  if {![info exists ::congestion_reports($path)]} {
    set ::congestion_reports($path) $path
  }
  return $::congestion_reports($path)
}

# the flow times the main mode; sign-off reads every mode
set flow_sdc constraints/func.sdc

# The flow's transition limit is 1.5 ns against the kit's 2.51 ns. Drivers sized at the
# kit's limit from estimates reached 1.35 to 2.07 ns once extracted, and weak gates left
# on long wires took 1.3 to 2.5 ns of delay that timing repair did not remove.
proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc $::flow_sdc
  set_max_transition 1.5 [current_design]
  source $::platform/setRC.tcl
  source $::flow_scripts/rc.tcl
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}

# runs a script with every dont_touch cell released, then holds them again
proc with_cells_released {script} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  uplevel 1 $script
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# global_connect skips dont_touch cells, whose supplies would stay open
proc connect_supplies {} {
  with_cells_released global_connect
}

# Triplicated groups as flow/synth.tcl found them in the netlist (synth/triples.txt): one
# {kind copy0 copy1 copy2} for each triplicated stage and bit, the copies as database
# instances. A copy missing from the database stops the stage.
proc triplicated_groups {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ ""} [$inst getName]] $inst
  }
  set groups {}
  set file [open $::flow_dir/synth/triples.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set copies {}
    foreach name [lrange $line 1 3] {
      if {![dict exists $names $name]} {
        error "triplicated copy $name is not in the database"
      }
      lappend copies [dict get $names $name]
    }
    lappend groups [list [lindex $line 0] {*}$copies]
  }
  close $file
  if {![llength $groups]} {
    error "no triplicated groups in $::flow_dir/synth/triples.txt"
  }
  return $groups
}

# distance in um between the centres of two cells, as checks/floorplan.tcl measures it
proc copy_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {hypot(([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0,
    ([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0)
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the nearest pair of copies in each kind of group, for the stage reports
proc copies_summary {groups} {
  set nearest {}
  set close {}
  foreach group $groups {
    lassign $group kind a b c
    set gap [expr {min([copy_distance $a $b], [copy_distance $b $c], [copy_distance $a $c])}]
    if {![dict exists $nearest $kind] || $gap < [dict get $nearest $kind]} {
      dict set nearest $kind $gap
    }
    dict incr close $kind [expr {$gap < 10.0}]
  }
  return [join [lmap kind [lsort [dict keys $nearest]] {
    format "%s: %d groups, nearest %.2f um, %d under 10 um" $kind \
      [llength [lsearch -all -index 0 $groups $kind]] [dict get $nearest $kind] [dict get $close $kind]
  }] "\n"]
}

# An SRAM output pin over its capacitance limit at the extracted parasitics gets a buffer
# on its net, 30 um from the pin towards the loads (or at the loads when they are
# nearer), so that the macro drives a short wire and the buffer the rest. Detailed
# placement then legalizes it outside the macro's halo. Returns 1 if it buffered.
proc buffer_macro_output {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![[$inst getMaster] isBlock]} {
    return 0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$inst findITerm [get_property $driver lib_pin_name]] getAvgXY] - pin_x pin_y
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distance [expr {max(1.0, hypot($load_x - $pin_x, $load_y - $pin_y))}]
  set share [expr {min(1.0, 30.0 * $units / $distance)}]
  with_cells_released {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
      -location [list [expr {($pin_x + $share * ($load_x - $pin_x)) / $units}] [expr {($pin_y + $share * ($load_y - $pin_y)) / $units}]] \
      -buffer_name macro_output_buffer -net_name macro_output_net
  }
  return 1
}
