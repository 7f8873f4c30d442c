# usage: openroad -no_init -exit checks/floorplan_bounds.tcl with DATABASE, DAMAGED and SIDE
# (below or above) set
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# below: buffers removed until the cells lose 2% of the core
if {$::env(SIDE) eq "below"} {
  set removed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    if {$removed > 0.02 * $core_area} {
      break
    }
  }
}

# above: the top 4% of the rows removed, which shrinks the core
if {$::env(SIDE) eq "above"} {
  set cut [expr {[$core yMax] - 0.04 * [$core dy]}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
      odb::dbRow_destroy $row
    }
  }
}

write_db $::env(DAMAGED)
