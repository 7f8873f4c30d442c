set usage "tclsh checks/four_state.tcl ?-damage? ?-id HEX? OUT_DIR RTL_FILE..."
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL four-state: $message"
  exit 1
}

set damage 0
set expected_id 7D0C0101
while {[string match -* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    -damage {
      set damage 1
      set argv [lrange $argv 1 end]
    }
    -id {
      set expected_id [lindex $argv 1]
      set argv [lrange $argv 2 end]
    }
    default {
      fail "unknown option [lindex $argv 0]"
    }
  }
}
if {![regexp {^[0-9A-Fa-f]{8}$} $expected_id]} {
  fail "-id takes eight hexadecimal digits, not $expected_id"
}
if {[llength $argv] < 2} {
  fail "usage: $usage"
}
set out [lindex $argv 0]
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
set sources {}
foreach path [lrange $argv 1 end] {
  if {![file exists $path]} {
    fail "missing $path"
  }
  set path [file normalize $path]
  if {$path ni $sources} {
    lappend sources $path
  }
}
set models [lsort [glob -nocomplain $root/tb/models/*.sv]]
foreach path [list $root/checks/four_state.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v {*}$models] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {![llength $models]} {
  fail "no SRAM models in tb/models"
}

# The damaged copy leaves cfg_ack out of the register port's reset.
if {$damage} {
  file mkdir $out/rtl
  set copies {}
  set edits 0
  foreach path $sources {
    set copy $out/rtl/[file tail $path]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[file tail $path] eq "cfg_bridge.sv"} {
      set edits [regsub {(if \(!rst_n\[0\]\) begin\n)\s*cfg_ack <= 1'b0;\n} $text {\1} text]
    }
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend copies $copy
  }
  if {$edits != 1} {
    fail "the reset of cfg_ack was not found in cfg_bridge.sv"
  }
  set sources $copies
  puts "damaged copy: cfg_ack removed from the reset of cfg_bridge.sv"
}

# build and run
set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -DEXPECTED_ID=32'h$expected_id -o $out/four_state.vvp -s four_state $root/checks/four_state.sv {*}$models {*}$sources \
    -l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v > $out/compile.log 2>@1}]} {
  fail "iverilog failed, see $out/compile.log"
}
catch {exec vvp -n $out/four_state.vvp > $out/four_state.log 2>@1}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $out/four_state.log]
set lines [split [string trimright [read $handle]] "\n"]
close $handle

# RTL assertions count once the outputs are watched, not before the first reset
set check_start ""
set verdict ""
foreach line $lines {
  if {[regexp {^outputs checked from ([0-9.]+) ns} $line -> check_start]} {
    puts $line
  } elseif {[regexp {^  \S+ +(known|unknown)} $line]} {
    puts $line
  } elseif {[regexp {^ID read } $line]} {
    puts $line
  } elseif {[regexp {^(PASS|FAIL) four-state} $line]} {
    set verdict $line
  }
}
if {$verdict eq ""} {
  fail "no verdict in $out/four_state.log"
}
set assertions 0
set failing ""
foreach line $lines {
  if {[regexp {^ERROR: (.*)} $line -> message]} {
    set failing $message
  } elseif {$failing ne "" && [regexp {^\s+Time: ([0-9]+)} $line -> time]} {
    if {$check_start ne "" && $time >= $check_start * 1000.0} {
      incr assertions
      puts "assertion at $time ps: $failing"
    }
    set failing ""
  }
}
puts [format "simulation %.1f s" $seconds]
if {$assertions} {
  fail "$assertions RTL assertions failed after reset"
}
puts $verdict
exit [string match FAIL* $verdict]
