source [file join [file dirname [info script]] load.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram/lef/$master.lef
}
read_verilog $flow_dir/synth/$top.v
link_design $top
read_sdc $flow_sdc
source $platform/setRC.tcl
source $flow_scripts/rc.tcl

# Outline from the measured area. The margins are whole sites and rows, so that the
# tracks below fall on the cells' pin grid.
lassign $::env(CORE_SIZE) core_width core_height
set core_width [expr {round($core_width / 0.48) * 0.48}]
set core_height [expr {round($core_height / 3.78) * 3.78}]
set margin_x 5.28
set margin_y 3.78
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# The platform's tracks miss the cells' pin grid; these pitches match the site.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# clock gates and muxes stay as instantiated
set block [ord::get_db_block]
set names [open $flow_dir/synth/dont_touch.txt]
foreach name [split [string trim [read $names]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock cell $name is not in the netlist"
  }
  $inst setDoNotTouch 1
}
close $names

# Mapping buffers go, so that placement and repair start from the logic alone. Macros
# and dont_touch cells are untouched.
remove_buffers

# Tie cells for the constant loads, mostly the reset pins of flip-flops without a reset.
# The -max_fanout of this OpenROAD still gives one tie a load (RSZ-0042, about 10,000), so
# detailed placement shares them by location, up to eight loads a tie.
set tie_lib [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 2 -max_fanout 8 $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 -max_fanout 8 $tie_lib/sg13g2_tiehi/L_HI

report_design_area
save_stage 1_floorplan
