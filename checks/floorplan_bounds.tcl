# usage: openroad -no_init -exit checks/floorplan_bounds.tcl with DATABASE, DAMAGED and SIDE
# (below or above) set
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# below: buffers removed until the cells lose 2% of the core (dont_touch ones, the spare
# buffers among them, stay, since the database refuses to remove them)
if {$::env(SIDE) eq "below"} {
  set removed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    if {$removed > 0.02 * $core_area} {
      break
    }
  }
}

# above: unplaced buffers added until the cells gain 3% of the core
if {$::env(SIDE) eq "above"} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0.0
  for {set count 0} {$added <= 0.03 * $core_area} {incr count} {
    odb::dbInst_create $block $master bounds_extra_$count
    set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
  }
}

write_db $::env(DAMAGED)
