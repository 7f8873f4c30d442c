# usage: sta -no_init -exit checks/handoff_read.tcl with NETLIST, SPEF, CORNER and SDC set,
# and SDC_DUMP to write the constraints as read
set top tumen_dc
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set corner $::env(CORNER)
set sdc $::env(SDC)
set mode [file rootname [file tail $sdc]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# kit libraries of the corner
set macro_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/lib/${master}_$macro_corner.lib
}

# The hand-off SDC must stand alone at chip level, so while it is read, source and proc
# stop the session instead of pulling in the sign-off tool's sdc.tcl or defining commands.
rename source source_kept
rename proc proc_kept
proc_kept source {args} {
  error "the SDC sources [lindex $args end]; a hand-off SDC must not source anything"
}
proc_kept proc {name args} {
  error "the SDC defines the command $name; a hand-off SDC holds SDC commands only"
}

# netlist, constraints and parasitics, with every message kept
sta::redirect_string_begin
set status [catch {
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  read_spef $spef
} message]
set messages [sta::redirect_string_end]
rename source {}
rename source_kept source
rename proc {}
rename proc_kept proc

puts -nonewline $messages
set failures 0
if {$status} {
  puts "FAIL $mode $corner: reading stopped: $message"
  incr failures
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL $mode $corner: $line"
    incr failures
  }
}
if {$failures} {
  puts "handoff read $mode $corner: $failures failures, the SDC does not read stand-alone"
  exit 1
}

if {[info exists ::env(SDC_DUMP)] && $::env(SDC_DUMP) ne ""} {
  write_sdc -no_timestamp $::env(SDC_DUMP)
}

# worst slack in the mode
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "FAIL $mode $corner: no constrained $check path"
    exit 1
  }
}
report_tns -digits 3
puts [format "handoff read %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
