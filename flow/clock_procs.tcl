proc sta_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# slow-corner clock arrival of each pin in ns, midway between early and late
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ \S+ \^ \(clock} [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    lappend result [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
  }
  return $result
}

# Delay cells go in front of the loads until the probes' mean arrival reaches the
# target. The list gives the delay that each cell adds at the slow corner into a light
# load, and each step tries the longest that fits the shortfall and keeps it if it
# overshoots by less than the tolerance. In front of a large clock buffer the weak cells
# are slower, so the stronger buffers come last. A trial cell is taken out with
# remove_buffers, because replace_cell leaves the parasitics of its nets stale.
set pad_cells {
  sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.26 sg13g2_dlygate4sd1_1 0.18
  sg13g2_buf_2 0.09 sg13g2_buf_1 0.07 sg13g2_buf_4 0.08 sg13g2_buf_8 0.08
}
set pad_tolerance 0.05
proc pad {loads probes target where name} {
  set added 0
  while {[set shortfall [expr {$target - [mean [arrivals $probes]]}]] > $::pad_tolerance} {
    set placed 0
    foreach {master delay} $::pad_cells {
      if {$delay > $shortfall + 0.1} {
        continue
      }
      set cell [insert_buffer -buffer_cell $master -load_pins $loads -location $where \
        -buffer_name ${name}_pad -net_name ${name}_pad_net]
      if {[mean [arrivals $probes]] <= $target + $::pad_tolerance} {
        set placed 1
        break
      }
      remove_buffers [list $cell]
    }
    if {!$placed} {
      break
    }
    incr added
  }
  return $added
}

# Skew trim. The walk gives every buffer below a net the sinks that it drives. A subtree
# whose latest sink is more than trim_early ahead of the latest sink (::highest) gets
# delay cells in front of its top buffer, taken as high in the tree as possible, up to
# trim_target ahead of the latest. Sinks that hang on a branch net beside its buffers
# are delayed as a group.
set trim_early 0.2
set trim_target 0.1
proc walk {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst findITerm X]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $term
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [walk [$output getNet]]
      if {[llength $below]} {
        dict set ::below $inst $below
        lappend sinks {*}$below
      }
    }
  }
  return $sinks
}

proc trim {net} {
  set early {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[dict exists $::latency $term]} {
      if {$::highest - [dict get $::latency $term] > $::trim_early} {
        lappend early $term
      }
      continue
    }
    if {![dict exists $::below $inst]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap sink [dict get $::below $inst] {dict get $::latency $sink}]]
    if {$::highest - $latest > $::trim_early} {
      set probe [sta_pin $term]
      pad [list $probe] [list $probe] [expr {[arrivals $probe] + $::highest - $::trim_target - $latest}] [location $inst] trim
      incr ::trimmed
    } else {
      trim [[$inst findITerm X] getNet]
    }
  }
  if {[llength $early]} {
    set pins [lmap term $early {sta_pin $term}]
    set latest [tcl::mathfunc::max {*}[lmap term $early {dict get $::latency $term}]]
    pad $pins $pins [expr {[mean [arrivals $pins]] + $::highest - $::trim_target - $latest}] [location [[lindex $early 0] getInst]] trim
    incr ::trimmed
  }
}
