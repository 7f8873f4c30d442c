source [file join [file dirname [info script]] load.tcl]
load_stage 12_eco_shift

# The ECO stages release every locked cell while they legalize, the macros too, so the
# macros are locked again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Plain fill only. Decap cells placed after routing can break Metal1 spacing to the
# router's wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# The database and the DEF are written before any extraction, which drops the router's patches.
set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
