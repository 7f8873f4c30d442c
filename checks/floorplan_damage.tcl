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

write_db $::env(DAMAGED)
