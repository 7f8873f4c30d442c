set top tumen_dc
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $views_dir

set_thread_count $::env(THREADS)

# One corner per session. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set macro_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/lib/${master}_$macro_corner.lib
}
read_db $flow_dir/final/$top.odb

# parasitics
# The kit's extraction rules are nominal and hold no via resistance. The cuts take
# sign-off's resistances, as in the ECO stages, and the slow and fast corners the kit's
# capacitance spread of 12%.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]]
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $views_dir/${top}_$corner.spef
write_spef $spef

# Timing model of the functional mode. The ports get no driving cell here, because the
# model would count it into every arc, and the chip brings its own drivers. The parasitics
# are read first, so that the port budgets count from the extracted tree, and again after
# the SDC, whose loads OpenSTA times only after a fresh read.
read_spef $spef
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# abstract and netlist, once
if {[string match typ_* $corner]} {
  # The chip grid joins the block on TopMetal2 only, so the abstract must carry supply
  # pins there.
  foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {"TopMetal2" ni $layers} {
      error "$supply has no pin on TopMetal2"
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$top.v
}
