set usage "tclsh checks/scan_shift.tcl ?-damage? OUT_DIR NETLIST"
set root [file dirname [file dirname [file normalize [info script]]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "FAIL scan shift: $message"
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

proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1}]} {
    fail "[file tail [lindex $args 0]] failed, see $log"
  }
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
foreach tool {verilator yosys} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set models [lsort [glob -nocomplain $root/tb/models/*.sv]]
foreach path [list $netlist $liberty $root/checks/scan_shift.sv $root/tb/tumen_upset_pkg.sv $root/tb/tumen_macro_pkg.sv {*}$models] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {![llength $models]} {
  fail "no SRAM models in tb/models"
}

set handle [open $netlist]
set text [read $handle]
close $handle
# The spare flip-flops (spare_<cluster>_flop_a and _b, flow/spares.tcl) are off the
# chains by design, their scan inputs tied low; checks/floorplan.tcl checks their ties.
set scan_flops {}
set spares 0
dict for {name entry} [read_instances $text] {
  if {[dict exists [lindex $entry 1] SCD]} {
    if {[regexp {^\\?spare_\d+_flop_[ab]$} $name]} {
      incr spares
      continue
    }
    lappend scan_flops $name
  }
}
puts "netlist $netlist: [llength $scan_flops] scan flip-flops on the chains, $spares spare flip-flops left out"
if {![llength $scan_flops]} {
  fail "no scan flip-flops in $netlist"
}

# The damaged copy ties the scan input of one flip-flop low, which cuts its chain.
if {$damage} {
  set victim [lindex [lsort $scan_flops] [expr {[llength $scan_flops] / 2}]]
  set position [string first "\\$victim " $text]
  if {$position < 0} {
    set position [string first " $victim " $text]
  }
  set pin_start [string first ".SCD(" $text $position]
  set pin_end [string first ")" $text $pin_start]
  if {$position < 0 || $pin_start < 0} {
    fail "scan input of $victim not found for the damaged copy"
  }
  set text [string replace $text $pin_start $pin_end ".SCD(1'b0)"]
  set netlist $out/damaged.v
  set handle [open $netlist w]
  puts -nonewline $handle $text
  close $handle
  puts "damaged copy $netlist: SCD of $victim tied low"
}
unset text

# cell models from the Liberty
set start [clock milliseconds]
set ::env(TMPDIR) /tmp
run $out/cells.log yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"

# build and run
set cycles [expr {[llength $scan_flops] + 256}]
run $out/build.log verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift --Mdir $out/obj -j $threads \
  $root/tb/tumen_upset_pkg.sv $root/tb/tumen_macro_pkg.sv {*}$models $root/checks/scan_shift.sv $out/cells.v $netlist
set built [clock milliseconds]
catch {exec $out/obj/Vscan_shift +cycles=$cycles +expected=[llength $scan_flops] > $out/scan_shift.log 2>@1}
set finished [clock milliseconds]

set handle [open $out/scan_shift.log]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set verdict ""
foreach line $lines {
  if {[regexp {^(chain|scan flip-flops)} $line]} {
    puts $line
  } elseif {[regexp {^(PASS|FAIL) scan shift} $line]} {
    set verdict $line
  }
}
puts [format "build %.1f s, simulation of %d shift cycles %.1f s" [expr {($built - $start) / 1000.0}] $cycles \
  [expr {($finished - $built) / 1000.0}]]
if {$verdict eq ""} {
  fail "no verdict in $out/scan_shift.log"
}
puts $verdict
exit [string match FAIL* $verdict]
