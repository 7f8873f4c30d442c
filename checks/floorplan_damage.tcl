# usage: openroad -no_init -exit checks/floorplan_damage.tcl with DATABASE and DAMAGED set
read_db $::env(DATABASE)
set block [ord::get_db_block]

# bank 2 turned to face away from its channel
foreach inst [$block getInsts] {
  if {[regexp {bank\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# one triplicated copy moved onto its sibling
set first ""
foreach inst [$block getInsts] {
  if {[string match *.copy_a* [$inst getName]]} {
    set first $inst
    break
  }
}
set sibling [$block findInst [string map {.copy_a .copy_b} [$first getName]]]
$first setPlacementStatus PLACED
$first setLocation {*}[$sibling getLocation]

# one copy reset from its sibling's synchronizer, as if the three were shared
set shared [[$first findITerm RESET_B] getNet]
set victim [$block findInst [string map {.copy_a .copy_c} [$first getName]]]
[$victim findITerm RESET_B] disconnect
[$victim findITerm RESET_B] connect $shared

# a clk_core reset synchronizer copy and a published pointer copy moved onto a sibling,
# found among the flip-flops (tie cells carry the names of the flops that they fed)
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set names [string map {\\ ""} [$inst getName]] $inst
  }
}
proc stem {names pattern} {
  set found [lsearch -inline -glob [dict keys $names] $pattern]
  if {$found eq ""} {
    error "no cell matches $pattern"
  }
  return [dict get $names $found]
}
foreach {moved sibling} {
  {reset_copy[1].u_reset_core.stage_b*} {reset_copy[0].u_reset_core.stage_b*}
  {link[0].u_ingest.u_fifo.wr_publish[1].gray_copy[0]*} {link[0].u_ingest.u_fifo.wr_publish[0].gray_copy[0]*}
} {
  set moved [stem $names [string map {[ \\[ ] \\]} $moved]]
  set sibling [stem $names [string map {[ \\[ ] \\]} $sibling]]
  $moved setPlacementStatus PLACED
  $moved setLocation {*}[$sibling getLocation]
}

# one spare gate missing
set spare [$block findInst spare_0_nand]
if {$spare eq "NULL"} {
  error "no spare_0_nand"
}
$spare setDoNotTouch 0
odb::dbInst_destroy $spare

write_db $::env(DAMAGED)
