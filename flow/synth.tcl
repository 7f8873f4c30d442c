yosys -import

set top tumen_dc
set out $::env(FLOW_DIR)/synth
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

# clock gates stay behind their wrappers, and the second flop drive has no scan twin
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# flat elaboration
set includes {}
foreach dir [split [string trim [expr {[info exists ::env(DESIGN_INCLUDES)] ? $::env(DESIGN_INCLUDES) : ""}]]] {
  if {$dir ne ""} { lappend includes -I $dir }
}
read_slang --top $top --ignore-assertions {*}$includes {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# Triplicated copies and synchronizer stages look like equal registers to opt_merge, which
# would fold the three copies (and the three reset synchronizers) into one flop. Keep them.
select -set held {t:$*ff*} {a:src=*tmr_reg.sv:*} %i {t:$*ff*} {a:src=*reset_sync.sv:*} %i %u {t:$*ff*} {a:src=*sync_bit.sv:*} %i %u
# The first published copy of each FIFO pointer is staged in wr_staged or rd_staged, which
# carry no keep of their own. Unheld, opt_merge folds the staged register of one kept copy
# into it, and one flop then feeds two of the three published copies.
select -set staged {w:*.wr_staged} {w:*.rd_staged} %u {%ci1:+[Q]} {t:$*ff*} %i
select -set held @held @staged %u
setattr -set keep 1 @held
tee -o $out/held.txt select -count @held

# generic synthesis
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -extra-map $adders
synth -top $top -run fine: -noabc -extra-map $adders
chformal -remove
delete {t:$print}
opt -purge

# latches and flops, named after their registers
techmap -map $platform/cells_latch.v
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map for delay: the stock speed script gave slow logic on this kit.
set here [file dirname [info script]]
abc -script $here/abc.script -liberty $cell_lib {*}$dont_use -constr $here/abc.constr
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# clock gates and muxes keep their cells through placement and repair
set report [open $out/dont_touch.txt w]
foreach cell [tee -q -s result.string select -list {a:src=*clock_gate.sv:*} {a:src=*clock_mux.sv:*} %u] {
  puts $report [string range $cell [string length $top/] end]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Triplicated groups, found in the netlist: the copy_a, copy_b and copy_c registers of
# tmr_reg, and the generate loops over three copies (reset synchronizers, foreign reset
# synchronizers, FIFO halt flags and published FIFO pointers with their synchronizer
# stages). Each group is one stage and bit with its three copies. The first published copy
# is staged in the FIFO's own wr_staged or rd_staged register. Placement holds each group's
# copies apart; the list goes to flow/load.tcl (triplicated_groups).
set loops {reset_copy reset foreign_reset reset wr_halt halt rd_halt halt wr_publish pointer rd_publish pointer}
set groups {}
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
  if {![regexp {^\s+sg13g2_\S*df\S*\s+\\?(\S+)} $line -> name]} {
    continue
  }
  # the key leaves out the copy and the flop type that synthesis appended
  regsub {\$_[A-Z0-9_]+_$} $name "" stem
  if {[regexp {^(.*)\.copy_([abc])(.*)$} $stem -> owner copy rest]} {
    set kind register
    set key "$owner.copy_*$rest"
    set index [string map {a 0 b 1 c 2} $copy]
  } elseif {[regexp {^(.*?)(reset_copy|foreign_reset|wr_halt|rd_halt|wr_publish|rd_publish)\[([012])\](.*)$} $stem -> owner loop index rest]} {
    set kind [dict get $loops $loop]
    set key "$owner$loop\[*\]$rest"
  } elseif {[regexp {^(.*)\.(wr|rd)_staged(.*)$} $stem -> owner side rest]} {
    set kind pointer
    set key "$owner.${side}_publish\[*\].staged$rest"
    set index 0
  } else {
    continue
  }
  dict set groups $key kind $kind
  dict set groups $key $index $name
}
close $netlist
set counts {register 0 reset 0 halt 0 pointer 0}
set incomplete {}
set report [open $out/triples.txt w]
puts $report "# written by flow/synth.tcl: kind, then the copies of one triplicated stage and bit"
dict for {key group} $groups {
  if {![dict exists $group 0] || ![dict exists $group 1] || ![dict exists $group 2]} {
    lappend incomplete $key
    continue
  }
  dict incr counts [dict get $group kind]
  puts $report [list [dict get $group kind] [dict get $group 0] [dict get $group 1] [dict get $group 2]]
}
close $report
set report [open $out/tmr.txt w]
puts $report "triplicated groups by kind: $counts, incomplete [llength $incomplete]"
close $report
if {[llength $incomplete] || 0 in [dict values $counts]} {
  error "triplicated copies were merged or lost: $counts, incomplete: [lrange $incomplete 0 9]"
}
