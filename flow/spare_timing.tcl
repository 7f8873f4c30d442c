set top tumen_dc
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set report_file $::env(REPORT)
set flow_scripts [file dirname [file normalize [info script]]]

set_thread_count $::env(THREADS)

# Timing of the paths through a metal-only patch, one corner and mode per session. Before
# routing (PATCH set) the patch is wired in memory on the released database: every net it
# leaves alone keeps the released extraction (SPEF), and the nets it touches get the
# placement estimate at the flow's fitted wire RC, times each factor of SCALES, so that
# the record shows how far the estimate may be off. After routing (PATCH empty) the patched
# database is read with its own extraction.
set macro_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/lib/${master}_$macro_corner.lib
}
read_db $::env(DATABASE)

source $flow_scripts/spare_procs.tcl
set patch [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : ""}]
set report [open $report_file w]
puts $report "corner $corner, mode $mode, database $::env(DATABASE), patch [expr {$patch eq "" ? "none (extracted)" : $patch}]"

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc worst {kind through} {
  set paths [find_timing_paths -through $through -path_delay [dict get {setup max hold min} $kind] -group_path_count 1]
  if {![llength $paths]} {
    return [list "" "no path"]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

# Before the patch: the released timing through each pin that the patch cuts
set spef $::env(SPEF)
if {$patch ne ""} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set file [open $patch]
  set cuts [regexp -all -inline -line {^(?:term|term_load|term_copied|select) (\S+)} [read $file]]
  close $file
  puts $report [format "worst  %-5s release setup %7.3f hold %7.3f (whole block)" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach {line pin} $cuts {
    foreach kind {setup hold} {
      lassign [worst $kind [get_pins $pin]] slack detail
      puts $report [format "%-6s %-5s release %-28s slack %7s  %s" $kind $mode $pin $slack $detail]
    }
  }
  source $patch
}
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog $::env(NETLIST)
}

# the patch's spares: those whose output now drives a net
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *tie* [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend spares $inst
      }
    }
  }
}
if {![llength $spares]} {
  error "no spare drives a net"
}

# released extraction without the touched nets, whose pins changed
proc plain {name} {
  return [string map {\\ ""} $name]
}
if {$patch ne "" && $spef ne ""} {
  set dropped {}
  foreach net [lsort -unique $touched] {
    dict set dropped [plain [$net getName]] 1
  }
  set filtered $::env(REPORT).spef
  set in [open $spef]
  set out [open $filtered w]
  set names {}
  set skipping 0
  set removed 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names "*$index" [plain $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
      set skipping [dict exists $dropped $name]
      incr removed $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && [string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  if {$removed != [dict size $dropped] - [llength [lsearch -all -glob [dict keys $dropped] eco_spare_net_*]]} {
    error "dropped $removed nets from $spef, expected [dict size $dropped] less the new ones"
  }
  set spef $filtered
  puts "patch: [llength [lsort -unique $touched]] nets touched, $removed taken out of the released extraction"
}

set scales [expr {$patch eq "" ? {1} : $::env(SCALES)}]
set rc_corner [lindex [split $corner _] 0]
foreach scale $scales {
  if {$patch ne ""} {
    # fitted signal RC of flow/rc.tcl for the corner, scaled
    set rc [dict get {slow {4.7168E-04 2.0073E-04} typ {2.07259E-03 1.73072E-04} fast {4.7168E-04 1.5771E-04}} $rc_corner]
    set_wire_rc -signal -resistance [expr {[lindex $rc 0] * $scale}] -capacitance [expr {[lindex $rc 1] * $scale}]
    estimate_parasitics -placement
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  puts $report [format "worst  %-5s x%-6s setup %7.3f hold %7.3f (whole block)" $mode $scale [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach spare $spares {
    foreach term [$spare getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$spare getName]/[[$term getMTerm] getName]]
      foreach kind {setup hold} {
        lassign [worst $kind $pin] slack detail
        puts $report [format "%-6s %-5s x%-6s %-28s slack %7s  %s" $kind $mode $scale [$spare getName] $slack $detail]
      }
    }
  }
}
close $report
puts [exec cat $report_file]
