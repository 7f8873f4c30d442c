source [file join [file dirname [info script]] load.tcl]

# one mode per session, since constraints can't be unloaded
set mode $::env(MODE)
set stage $::env(CHECK_STAGE)
read_db $flow_dir/$stage.odb
tee -variable sdc_log [list read_sdc constraints/$mode.sdc]
source $platform/setRC.tcl
source $flow_scripts/rc.tcl
estimate_parasitics -placement

set problems {}

# constraints that match nothing
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend problems "constraint: $line"
  }
}

# Unconstrained endpoints. A scan input left open until the chains are stitched is
# counted apart, since it has no driver to time.
set block [ord::get_db_block]
set open_scan_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    dict set open_scan_pins [string map {\\ ""} [$inst getName]]/SCD 1
  }
}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
foreach line [lrange [split [string trim $setup_log] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [dict exists $open_scan_pins $name]} {
    continue
  }
  # this timer lists endpoints that only a set_max_delay from an input port bounds
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    lappend problems "unconstrained endpoint: $name"
  }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro: $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro: $name is off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "macro: $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend problems "macro: $name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend problems "supply: [$inst getName]/[[$term getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "supply: [$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend problems "supply: $net grid: $result"
  }
}

set report [open $report_dir/checks_$mode.txt w]
puts $report "[llength $problems] problems in $mode at $stage"
puts $report "[dict size $open_scan_pins] scan inputs open until the chains are stitched"
foreach problem $problems {
  puts $report $problem
}
close $report
if {[llength $problems]} {
  puts [join [lrange $problems 0 40] "\n"]
  error "[llength $problems] problems in $mode, listed in $report_dir/checks_$mode.txt"
}
