set usage "tclsh checks/occ_pulses.tcl ?-damage? OUT_DIR NETLIST"
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL occ pulses: $message"
  exit 1
}

# instance name -> {master {pin net ...}}
proc read_instances {text} {
  set instances {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
      continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set instances $name [list $master $pins]
  }
  return $instances
}

set damage 0
if {[lindex $argv 0] eq "-damage"} {
  set damage 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  fail "usage: $usage"
}
lassign $argv out netlist
file mkdir $out

# tools and inputs
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}

# Icarus before version 13 leaves the delayed signals of the cells' timing checks undriven.
catch {exec iverilog -V 2>@1} banner
if {![regexp {version ([0-9]+)} $banner -> version] || $version < 13} {
  fail "Icarus Verilog 13 or later is needed for the kit's cell models"
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
foreach path [list $netlist $root/checks/occ_pulses.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
set handle [open $netlist]
set text [read $handle]
close $handle
set instances [read_instances $text]
puts "netlist $netlist: [dict size $instances] instances"

# controller cells and their nets
foreach domain {link core} {
  foreach {cell pin} {u_mux.u_cell X u_gate.u_cell GCLK u_gate.u_cell GATE u_gate.u_cell CLK} {
    set name u_occ_$domain.$cell
    if {![dict exists $instances $name]} {
      fail "no cell $name"
    }
    set pins [lindex [dict get $instances $name] 1]
    if {![dict exists $pins $pin]} {
      fail "$name has no $pin connection"
    }
    set net($domain,$pin) [dict get $pins $pin]
  }
}
if {![dict exists $instances u_cfg_clock_mux.u_cell]} {
  fail "no cell u_cfg_clock_mux.u_cell"
}
set net(cfg,X) [dict get [lindex [dict get $instances u_cfg_clock_mux.u_cell] 1] X]

# Every flip-flop clock pin must sit on a controller output, or on the free-running clock for
# the controller's own registers. Then a pulse counted on the controller output is a pulse at
# every leaf of its domain.
foreach key {link core cfg own_link own_core} {
  set flops($key) {}
}
set macro_pins 0
set stray {}
dict for {name entry} $instances {
  lassign $entry master pins
  if {[string match RM_IHPSG13_* $master]} {
    foreach pin {A_CLK B_CLK} {
      if {[dict exists $pins $pin]} {
        if {[dict get $pins $pin] ni [list $net(link,X) $net(core,X) $net(cfg,X)]} {
          lappend stray "$name/$pin on [dict get $pins $pin]"
        }
        incr macro_pins
      }
    }
    continue
  }
  if {![regexp {^sg13g2_s?df} $master] || ![dict exists $pins CLK]} {
    continue
  }
  set clock [dict get $pins CLK]
  if {$clock eq $net(link,X)} {
    lappend flops(link) $name
  } elseif {$clock eq $net(core,X)} {
    lappend flops(core) $name
  } elseif {$clock eq $net(cfg,X)} {
    lappend flops(cfg) $name
  } elseif {$clock eq $net(link,CLK) && [string match u_occ_link.* $name]} {
    lappend flops(own_link) $name
  } elseif {$clock eq $net(core,CLK) && [string match u_occ_core.* $name]} {
    lappend flops(own_core) $name
  } else {
    lappend stray "$name on $clock"
  }
}
puts "clk_link domain: [llength $flops(link)] flip-flops on the controller output $net(link,X)"
puts "clk_core domain: [llength $flops(core)] flip-flops on the controller output $net(core,X)"
puts "clk_cfg domain: [llength $flops(cfg)] flip-flops on $net(cfg,X)"
puts "controllers: [llength $flops(own_link)] and [llength $flops(own_core)] flip-flops on the free-running clocks"
puts "macro clock pins on domain clocks: $macro_pins"
if {[llength $stray]} {
  foreach entry [lrange $stray 0 9] {
    puts "  clock pin off the domain nets: $entry"
  }
  fail "[llength $stray] clock pins are not on a controller output, so the nets are not the leaves"
}
if {![llength $flops(link)] || ![llength $flops(core)] || ![llength $flops(own_link)] || ![llength $flops(own_core)]} {
  fail "a domain or a controller has no flip-flops"
}

# The damaged copy holds the clk_core gate enable one cycle longer, which gives a third pulse.
if {$damage} {
  set position [string first "\\u_occ_core.u_gate.u_cell " $text]
  if {$position < 0} {
    fail "u_occ_core.u_gate.u_cell not found for the damaged copy"
  }
  set pin_start [string first ".GATE(" $text $position]
  set pin_end [string first ")" $text $pin_start]
  set text [string replace $text $pin_start $pin_end ".GATE(occ_damage_gate)"]
  # escaped names end at a space
  set gate [regsub {^(\\.*)$} $net(core,GATE) {\1 }]
  set clock [regsub {^(\\.*)$} $net(core,CLK) {\1 }]
  set extra [join [list \
    "  sg13g2_dfrbpq_1 occ_damage_flop (.CLK($clock), .D($gate), .RESET_B(1'b1), .Q(occ_damage_hold));" \
    "  sg13g2_or2_1 occ_damage_or (.A($gate), .B(occ_damage_hold), .X(occ_damage_gate));" \
    "endmodule"] "\n"]
  set last [string last "endmodule" $text]
  set text [string replace $text $last [expr {$last + 8}] $extra]
  set line_start [expr {[string last "\n" $text $position] + 1}]
  set text "[string range $text 0 $line_start-1]  wire occ_damage_hold;\n  wire occ_damage_gate;\n[string range $text $line_start end]"
  set netlist $out/damaged.v
  set handle [open $netlist w]
  puts $handle $text
  close $handle
  puts "damaged copy $netlist: clk_core gate enable held one more cycle"
}

# probes
set link_leaf [lindex [lsort $flops(link)] [expr {[llength $flops(link)] / 2}]]
set core_leaf [lindex [lsort $flops(core)] [expr {[llength $flops(core)] / 2}]]
set handle [open $out/probes.svh w]
puts $handle "`define LINK_ROOT dut.\\u_occ_link.u_mux.u_cell .X"
puts $handle "`define CORE_ROOT dut.\\u_occ_core.u_mux.u_cell .X"
puts $handle "`define LINK_LEAF dut.\\$link_leaf .CLK"
puts $handle "`define CORE_LEAF dut.\\$core_leaf .CLK"
close $handle
puts "leaf pins: $link_leaf/CLK, $core_leaf/CLK"

# build and run
set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -o $out/occ_pulses.vvp -s occ_pulses -I $out $root/checks/occ_pulses.sv $netlist \
    -l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v > $out/compile.log 2>@1}]} {
  fail "iverilog failed, see $out/compile.log"
}
catch {exec vvp -n $out/occ_pulses.vvp > $out/occ_pulses.log 2>@1}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $out/occ_pulses.log]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set verdict ""
foreach line $lines {
  if {[regexp {^(shift|capture)} $line] || [string match "  error:*" $line]} {
    puts $line
  } elseif {[regexp {^(PASS|FAIL) occ pulses} $line]} {
    set verdict $line
  }
}
puts [format "build and simulation %.1f s" $seconds]
if {$verdict eq ""} {
  fail "no verdict in $out/occ_pulses.log"
}
puts $verdict
exit [string match FAIL* $verdict]
