source [file join [file dirname [info script]] load.tcl]

# Metal-only ECO with the spare cells on the final database. The patch (PATCH, a Tcl file
# of splice commands) is wired through free spares; no cell is added, removed, moved or
# resized, and the stage stops if one is. The touched nets, and the tie nets whose spare
# inputs were taken, are routed again incrementally. Antenna misses are reported, not
# repaired, since a diode would be a new cell. Writes $ECO_DIR/final/tumen_dc.odb and .def
# and $ECO_DIR/eco.txt.
#
# The commands of a patch are in flow/spare_procs.tcl.

set eco_dir $::env(ECO_DIR)
set patch $::env(PATCH)
set final_in $flow_dir/final/$top.odb

read_db $final_in
read_sdc $flow_sdc
source $::platform/setRC.tcl
source $::flow_scripts/rc.tcl

source [file join [file dirname [info script]] spare_procs.tcl]
set before [cell_state]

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
